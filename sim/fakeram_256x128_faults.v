// Behavioural model of the 256 x 128 single-port SRAM macro with the cell faults that a testbench
// plants through sfa_fault_pkg. With no fault armed it is the plain model (read before write).

// faults, written by the testbench
package sfa_fault_pkg;

  localparam int FAULT_SLOTS = 4;

  typedef enum logic [1:0] {FAULT_NONE, FAULT_STUCK, FAULT_COUPLING} fault_kind_t;

  // A coupling fault gives the victim cell its value when a write makes the
  // aggressor bit rise (or fall). With opposite set, the aggressor bit above
  // must move the other way in the same write, which only the checkerboard does.
  typedef struct packed {
    fault_kind_t kind;
    logic [4:0] macro_index;
    logic [7:0] word;
    logic [6:0] bit_index;
    logic value;
    logic [7:0] aggressor_word;
    logic [6:0] aggressor_bit;
    logic rising;
    logic opposite;
  } fault_t;

  fault_t faults [FAULT_SLOTS] = '{default: '0};
  bit armed = 1'b0;
  int unsigned generation = 0;

  // macros whose model found its own index
  logic [31:0] models_found = '0;
  int model_count = 0;

endpackage

module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);
    import sfa_fault_pkg::*;

    reg [127:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

    // macro index 4 * row bank + column bank, from the instance name
    int macro_index = -1;

    initial begin
        string path;
        int row_bank;
        int column_bank;
        path = $sformatf("%m");
        row_bank = -1;
        column_bank = -1;
        for (int i = 0; i + 6 < path.len(); i++) begin
            if (path.substr(i, i + 5) == "g_row[") row_bank = path.substr(i + 6, path.len() - 1).atoi();
            if (path.substr(i, i + 5) == "g_col[") column_bank = path.substr(i + 6, path.len() - 1).atoi();
        end
        if (row_bank >= 0 && row_bank < 8 && column_bank >= 0 && column_bank < 4) begin
            macro_index = 4 * row_bank + column_bank;
            models_found[macro_index] = 1'b1;
        end
        model_count++;
    end

    // aggressor writes, seen before the array takes them
    int unsigned seen_generation = 0;
    bit [FAULT_SLOTS-1:0] aggressor_known = '0;
    bit [FAULT_SLOTS-1:0] coupled = '0;
    logic [1:0] aggressor_old [FAULT_SLOTS] = '{default: '0};

    always @(posedge clk) begin
        logic [1:0] written;
        if (seen_generation != generation) begin
            seen_generation = generation;
            aggressor_known = '0;
            coupled = '0;
        end
        if (armed && ce_in === 1'b1 && we_in === 1'b1)
            for (int i = 0; i < FAULT_SLOTS; i++)
                if (faults[i].kind == FAULT_COUPLING && int'(faults[i].macro_index) == macro_index &&
                    addr_in === faults[i].aggressor_word) begin
                    written = wd_in[faults[i].aggressor_bit +: 2];
                    if (aggressor_known[i] && written[0] == faults[i].rising && aggressor_old[i][0] != faults[i].rising &&
                        (!faults[i].opposite || (written[1] != faults[i].rising && aggressor_old[i][1] == faults[i].rising)))
                        coupled[i] = 1'b1;
                    aggressor_old[i] = written;
                    aggressor_known[i] = 1'b1;
                end
    end

    // Faulty cells are set between clock edges, so that every read and write
    // sees them as it would a real cell.
    always @(negedge clk)
        if (armed)
            for (int i = 0; i < FAULT_SLOTS; i++)
                if (int'(faults[i].macro_index) == macro_index &&
                    (faults[i].kind == FAULT_STUCK || (faults[i].kind == FAULT_COUPLING && coupled[i]))) begin
                    mem[faults[i].word][faults[i].bit_index] = faults[i].value;
                    coupled[i] = 1'b0;
                end

endmodule
