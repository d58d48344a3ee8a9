// Unit testbench of sfa_outpack for two to six lanes. Row modes: 0 full rate,
// 1 and 2 random stalls, 3 a stalled port with every pixel 12 cycles late.
module sfa_outpack_tb;
  import sfa_pkg::*;

  localparam int ROWS = 12;
  localparam int SIZES = 5;
  localparam int TIMEOUT = 400000;

  typedef struct {
    longint      due;
    logic [15:0] data;
    out_tag_t    tag;
  } pixel_t;

  typedef struct {
    logic [63:0] data;
    logic [2:0]  flags;
    int          row;
    int          word;
  } word_t;

  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  logic [SIZES-1:0] done_all;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  end

  for (genvar g = 0; g < SIZES; g++) begin : g_size
    localparam int LN = (g == 0) ? 4 : (g == 1) ? 5 : (g == 2) ? 2 : (g == 3) ? 3 : 6;

    logic [LN-1:0]       px_valid = '0;
    logic [LN-1:0][15:0] px_data = '0;
    out_tag_t [LN-1:0]   px_tag = '0;
    logic                pix_out_valid;
    logic                pix_out_ready = 1'b0;
    logic [63:0]         pix_out_data;
    logic                pix_out_sol;
    logic                pix_out_sof;
    logic                pix_out_ref;
    logic                out_room;
    logic                idle;

    logic [15:0]         image [ROWS][IMG_W];
    bit                  row_first [ROWS];
    bit                  row_ref [ROWS];
    int                  row_mode [ROWS];
    pixel_t              flight [LN][64];
    int                  flight_head [LN];
    int                  flight_count [LN];
    longint              last_due [LN];
    word_t               want [$];
    int                  issue_row = 0;
    int                  issue_u = 0;
    int                  words_seen = 0;
    int                  full_rate_cycles = 0;
    int                  full_rate_words = 0;
    longint              first_word_cycle = 0;
    int                  opening_cycles = 0;
    logic                held_valid = 1'b0;
    logic [66:0]         held_word;

    sfa_outpack #(
      .LANES(LN)
    ) u_outpack (
      .clk(clk),
      .rst_n(rst_n),
      .px_valid(px_valid),
      .px_data(px_data),
      .px_tag(px_tag),
      .pix_out_valid(pix_out_valid),
      .pix_out_ready(pix_out_ready),
      .pix_out_data(pix_out_data),
      .pix_out_sol(pix_out_sol),
      .pix_out_sof(pix_out_sof),
      .pix_out_ref(pix_out_ref),
      .out_room(out_room),
      .idle(idle)
    );

    assign done_all[g] = (issue_row == ROWS) && (want.size() == 0) && idle;

    function automatic bit all_landed(word_t word);
      if ((issue_row == word.row) && (issue_u <= 4 * word.word + 3)) begin
        return 1'b0;
      end
      for (int l = 0; l < LN; l++) begin
        if (flight_count[l] > 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // rows and expected words
    initial begin
      word_t word;
      for (int r = 0; r < ROWS; r++) begin
        row_first[r] = ($urandom_range(0, 2) == 0);
        row_ref[r] = ($urandom_range(0, 1) != 0);
        row_mode[r] = (r < 2) ? 0 : pick(0, 3);
        for (int u = 0; u < IMG_W; u++) begin
          image[r][u] = 16'($urandom());
        end
        for (int k = 0; k < IMG_W / 4; k++) begin
          word.data = {image[r][4*k+3], image[r][4*k+2], image[r][4*k+1], image[r][4*k]};
          word.flags = {k == 0, k == 0 && row_first[r], k == 0 && row_first[r] && row_ref[r]};
          word.row = r;
          word.word = k;
          want.push_back(word);
        end
      end
      for (int l = 0; l < LN; l++) begin
        last_due[l] = 0;
        flight_head[l] = 0;
        flight_count[l] = 0;
      end
    end

    // A gather model: pixels in u order, at most one per lane and cycle, only
    // while out_room is high, each arriving 7 to 12 cycles after its issue.
    always @(negedge clk) begin
      int count;
      int mode;
      logic [LN-1:0] used;
      pixel_t pixel;
      int lane;
      if (rst_n && (issue_row < ROWS) && out_room) begin
        mode = row_mode[issue_row];
        count = (mode == 0 || mode == 3) ? LN : pick(0, LN);
        used = '0;
        while ((count > 0) && (issue_row < ROWS)) begin
          lane = issue_u % LN;
          if (used[lane]) begin
            break;
          end
          used[lane] = 1'b1;
          pixel.data = image[issue_row][issue_u];
          pixel.tag.sol = (issue_u < LN);
          pixel.tag.sof = (issue_u < LN) && row_first[issue_row];
          pixel.tag.ref_frame = (issue_u < LN) && row_first[issue_row] && row_ref[issue_row];
          case (mode)
            0: pixel.due = cycle + 10;
            3: pixel.due = cycle + 12;
            default: pixel.due = cycle + longint'(($urandom_range(0, 1) != 0) ? 12 : longint'(pick(7, 12)));
          endcase
          if (pixel.due <= last_due[lane]) begin
            pixel.due = last_due[lane] + 1;
          end
          last_due[lane] = pixel.due;
          flight[lane][(flight_head[lane] + flight_count[lane]) % 64] = pixel;
          flight_count[lane]++;
          count--;
          issue_u++;
          if (issue_u == IMG_W) begin
            issue_u = 0;
            issue_row++;
          end
        end
      end

      for (int l = 0; l < LN; l++) begin
        if ((flight_count[l] > 0) && (flight[l][flight_head[l]].due == cycle)) begin
          pixel = flight[l][flight_head[l]];
          flight_head[l] = (flight_head[l] + 1) % 64;
          flight_count[l]--;
          px_valid[l] <= 1'b1;
          px_data[l] <= pixel.data;
          px_tag[l] <= pixel.tag;
        end else begin
          px_valid[l] <= 1'b0;
          px_data[l] <= 16'($urandom());
          px_tag[l] <= 3'($urandom());
        end
        if ((flight_count[l] > 0) && (flight[l][flight_head[l]].due < cycle)) begin
          $error("LANES %0d lane %0d: pixel missed its arrival", LN, l);
          errors++;
        end
      end

      if (want.size() == 0) begin
        pix_out_ready <= ($urandom_range(0, 1) != 0);
      end else begin
        case (row_mode[want[0].row])
          0: pix_out_ready <= 1'b1;
          1: pix_out_ready <= ($urandom_range(0, 99) < 70);
          2: pix_out_ready <= ($urandom_range(0, 99) < 15);
          default: pix_out_ready <= ($urandom_range(0, 99) < 3);
        endcase
      end
    end

    // checks
    always @(posedge clk) begin
      word_t word;
      if (rst_n) begin
        if (held_valid && (!pix_out_valid || ({pix_out_sol, pix_out_sof, pix_out_ref, pix_out_data} != held_word))) begin
          $error("LANES %0d: output word changed or dropped while not taken", LN);
          errors++;
        end
        held_valid <= pix_out_valid && !pix_out_ready;
        held_word <= {pix_out_sol, pix_out_sof, pix_out_ref, pix_out_data};

        if ((want.size() > 0) && (row_mode[want[0].row] == 0)) begin
          full_rate_cycles++;
        end

        if (pix_out_valid && pix_out_ready) begin
          if (want.size() == 0) begin
            $error("LANES %0d: word beyond the last row", LN);
            errors++;
          end else begin
            word = want.pop_front();
            words_seen++;
            if ((word.row == 0) && (word.word == 0)) begin
              first_word_cycle = cycle;
            end
            if ((word.row == 1) && (word.word == IMG_W / 4 - 1)) begin
              opening_cycles = int'(cycle - first_word_cycle) + 1;
            end
            if (row_mode[word.row] == 0) begin
              full_rate_words++;
            end
            if ((pix_out_data !== word.data) || ({pix_out_sol, pix_out_sof, pix_out_ref} !== word.flags)) begin
              if (errors < 20) begin
                $error("LANES %0d row %0d word %0d: %h flags %b, expected %h flags %b", LN, word.row, word.word,
                       pix_out_data, {pix_out_sol, pix_out_sof, pix_out_ref}, word.data, word.flags);
              end
              errors++;
            end
          end
        end

        // Once every pixel of the next word has arrived, the packer holds it.
        if (idle && (want.size() > 0) && !(|px_valid) && all_landed(want[0])) begin
          $error("LANES %0d: idle while word %0d of row %0d is due", LN, want[0].word, want[0].row);
          errors++;
        end
      end
    end
  end

  initial begin
    wait (rst_n);
    while (done_all != '1) begin
      @(negedge clk);
      if (cycle > longint'(TIMEOUT)) begin
        $fatal(1, "sfa_outpack_tb: timeout, done %b", done_all);
      end
    end
    repeat (4) @(negedge clk);
    $display("sfa_outpack_tb: LANES 4: %0d words, the first two rows in %0d cycles, full-rate rows %0d words in %0d cycles",
             g_size[0].words_seen, g_size[0].opening_cycles, g_size[0].full_rate_words, g_size[0].full_rate_cycles);
    $display("sfa_outpack_tb: LANES 5: %0d words, the first two rows in %0d cycles, full-rate rows %0d words in %0d cycles",
             g_size[1].words_seen, g_size[1].opening_cycles, g_size[1].full_rate_words, g_size[1].full_rate_cycles);
    $display("sfa_outpack_tb: LANES 2, 3, 6: %0d, %0d and %0d words, the first two rows in %0d, %0d and %0d cycles",
             g_size[2].words_seen, g_size[3].words_seen, g_size[4].words_seen,
             g_size[2].opening_cycles, g_size[3].opening_cycles, g_size[4].opening_cycles);
    if ((g_size[0].opening_cycles > 640) || (g_size[1].opening_cycles > 640) || (g_size[2].opening_cycles > 1280)
        || (g_size[3].opening_cycles > 854) || (g_size[4].opening_cycles > 640)) begin
      $error("the first two rows were slower than min(LANES, 4) pixels a cycle");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "sfa_outpack_tb: FAIL with %0d errors", errors);
    end
    $display("sfa_outpack_tb: PASS");
    $finish;
  end

endmodule
