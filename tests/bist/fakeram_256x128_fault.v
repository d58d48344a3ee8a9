// Model of the 256 x 128 SRAM macro with one faulty cell, for the BIST fault runs.
// +fault_macro=M picks the macro of index M (4 * row bank + column bank, read from the instance
// name); +fault_addr and +fault_bit pick the cell. Without +fault_macro it is the plain model.
// +fault_kind picks the fault: stuck1 (the default) holds the cell at 1 on every write, fall keeps a
// stored 1 when 0 is written, and bridge gives the cell and the bit above it the AND of the two bits
// written.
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
    string fault_kind = "stuck1";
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
            void'($value$plusargs("fault_kind=%s", fault_kind));
            if (row_bank < 0 || column_bank < 0) $fatal(1, "fault model: no bank indices in %s", path);
            if (fault_kind != "stuck1" && fault_kind != "fall" && fault_kind != "bridge")
                $fatal(1, "fault model: unknown fault kind %s", fault_kind);
            if (fault_kind == "bridge" && fault_bit > 126) $fatal(1, "fault model: bridge needs a bit below 127");
            faulty = 4 * row_bank + column_bank == fault_macro;
            if (faulty && fault_kind == "stuck1")
                $display("fault model: macro %0d, address %0d, bit %0d stuck at 1 in %s", fault_macro,
                         fault_addr, fault_bit, path);
            else if (faulty && fault_kind == "fall")
                $display("fault model: macro %0d, address %0d, bit %0d never falls from 1 in %s", fault_macro,
                         fault_addr, fault_bit, path);
            else if (faulty)
                $display("fault model: macro %0d, address %0d, bits %0d and %0d bridged to their AND in %s",
                         fault_macro, fault_addr, fault_bit, fault_bit + 1, path);
        end
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                if (faulty && addr_in == fault_addr[7:0]) begin
                    if (fault_kind == "stuck1") begin
                        mem[addr_in][fault_bit] <= 1'b1;
                    end else if (fault_kind == "fall") begin
                        if (mem[addr_in][fault_bit] === 1'b1) mem[addr_in][fault_bit] <= 1'b1;
                    end else begin
                        mem[addr_in][fault_bit] <= wd_in[fault_bit] & wd_in[fault_bit + 1];
                        mem[addr_in][fault_bit + 1] <= wd_in[fault_bit] & wd_in[fault_bit + 1];
                    end
                end
            end
            rd_out <= mem[addr_in];
        end
    end

endmodule
