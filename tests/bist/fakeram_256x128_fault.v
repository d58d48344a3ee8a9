// Model of the 256 x 128 SRAM macro with one cell stuck at 1 on write, for the BIST fault run.
// +fault_macro=M picks the macro of index M (4 * row bank + column bank, read from the instance
// name); +fault_addr and +fault_bit pick the cell. Without +fault_macro it is the plain model.
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] mem [0:255];

    integer fault_macro = -1;
    integer fault_addr = 0;
    integer fault_bit = 0;
    reg faulty = 1'b0;

    // bank indices from the instance name
    string path = $sformatf("%m");

    initial begin
        integer row_bank;
        integer column_bank;
        row_bank = -1;
        column_bank = -1;
        for (int i = 0; i + 6 < path.len(); i++) begin
            if (path.substr(i, i + 5) == "g_row[") row_bank = path.substr(i + 6, path.len() - 1).atoi();
            if (path.substr(i, i + 5) == "g_col[") column_bank = path.substr(i + 6, path.len() - 1).atoi();
        end
        if ($value$plusargs("fault_macro=%d", fault_macro)) begin
            void'($value$plusargs("fault_addr=%d", fault_addr));
            void'($value$plusargs("fault_bit=%d", fault_bit));
            if (row_bank < 0 || column_bank < 0) $fatal(1, "fault model: no bank indices in %s", path);
            faulty = 4 * row_bank + column_bank == fault_macro;
            if (faulty) $display("fault model: macro %0d, address %0d, bit %0d stuck at 1 in %s", fault_macro,
                                 fault_addr, fault_bit, path);
        end
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                if (faulty && addr_in == fault_addr[7:0])
                    mem[addr_in][fault_bit] <= 1'b1;
            end
            rd_out <= mem[addr_in];
        end
    end

endmodule
