// ============================================================================
// pimc_scatter.sv    Bank addresses, in-flight merge and write-back
// ============================================================================

module pimc_scatter (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  sample_valid,
  input  logic                  sample_use,
  input  logic                  sample_adapt,
  input  logic [1:0]            sample_path,
  input  logic [4:0]            sample_segment,
  output logic                  read_enable,
  output logic [3:0][5:0]       read_address,
  input  logic [3:0][55:0]      read_word,
  input  logic [1:0]            update_path,
  input  logic [4:0]            update_segment,
  input  logic [3:0][3:0][17:0] delta,
  input  logic [3:0][3:0]       delta_carry,
  input  logic [7:0]            update_power,
  input  logic [3:0]            ext_write,
  input  logic [5:0]            ext_address,
  input  logic [55:0]           ext_data,
  output logic [3:0]            write_enable,
  output logic [3:0][5:0]       write_address,
  output logic [3:0][55:0]      write_data
);

  // Point k of path p is at address 9p + k / 4 of bank k mod 4
  function automatic logic [5:0] bank_address(input logic [1:0] path, input logic [4:0] segment, input logic [1:0] bank);
    logic [5:0] row;
    row = {1'b0, path, 3'b000} + {4'b0000, path} + {3'b000, segment[4:2]};
    if (bank < segment[1:0]) begin
      row = row + 6'd1;
    end
    return row;
  endfunction

  // ==========================================================================
  // Cycle 0: bank read
  // ==========================================================================

  assign read_enable = sample_valid & sample_use;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_address[b] = bank_address(sample_path, sample_segment, 2'(b));
    end
  end

  logic [14:1] adapt_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_q <= '0;
    end else begin
      adapt_q <= {adapt_q[13:1], sample_valid & sample_adapt};
    end
  end

  // ==========================================================================
  // Read words carried to the merge
  // ==========================================================================

  // Each stage holds the complement of the one before, so that every flop's
  // inverted output drives the next flop directly. Stages 4, 6, 8 and 10 hold
  // the complement, and stage 11 the true word.
  logic [3:0][55:0] carried_q [3:11];

  always_ff @(posedge clk) begin
    carried_q[3] <= read_word;
    for (int n = 4; n <= 11; n++) begin
      carried_q[n] <= ~carried_q[n - 1];
    end
  end

  // ==========================================================================
  // Cycle 10: write addresses
  // ==========================================================================

  logic [3:0][5:0] update_address;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      update_address[b] = bank_address(update_path, update_segment, 2'(b));
    end
  end

  logic [3:0][5:0] address_q [11:14];
  logic [1:0] phase_q [11:13];

  always_ff @(posedge clk) begin
    address_q[11] <= update_address;
    for (int n = 12; n <= 14; n++) begin
      address_q[n] <= address_q[n - 1];
    end
    phase_q[11] <= update_segment[1:0];
    phase_q[12] <= phase_q[11];
    phase_q[13] <= phase_q[12];
  end

  // ==========================================================================
  // Write history
  // ==========================================================================

  // Entry n holds the bank write of n + 1 cycles ago as {address, data}. A cycle
  // without a write is kept as address 63, which no sample reads. Odd entries
  // hold the complement, as in the carried read words.
  localparam logic [5:0] NO_WRITE = 6'd63;

  logic [3:0] write_enable_q;
  logic [3:0][5:0] write_address_q;
  logic [3:0][55:0] write_word;
  logic [3:0][61:0] current_write;
  logic [3:0][61:0] history_q [8];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      current_write[b] = {write_enable_q[b] ? write_address_q[b] : NO_WRITE, write_word[b]};
    end
  end

  always_ff @(posedge clk) begin
    history_q[0] <= current_write;
    for (int n = 1; n < 8; n++) begin
      history_q[n] <= ~history_q[n - 1];
    end
  end

  // ==========================================================================
  // Cycle 10: address matches
  // ==========================================================================

  // Flags 0, 1 and 2 match the write of the next cycle and history entries 2
  // and 6, which become the write registers and entries 3 and 7 in cycle 11
  logic [3:0][5:0] next_write_address;
  logic [3:0][2:0] match;

  for (genvar b = 0; b < 4; b++) begin : g_match
    assign next_write_address[b] = !rst && (ext_write[b] || adapt_q[14]) ? (ext_write[b] ? ext_address : address_q[14][b]) : NO_WRITE;
    assign match[b][0] = next_write_address[b] == update_address[b];
    assign match[b][1] = history_q[2][b][61:56] == update_address[b];
    assign match[b][2] = history_q[6][b][61:56] == update_address[b];
  end

  // One copy of the flags for each 14-bit quarter of the merge mux, kept
  // apart in synthesis
  logic [3:0][3:0][2:0] match_q;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      match_q[quarter] <= match;
    end
  end

  // ==========================================================================
  // Cycle 11: merge
  // ==========================================================================

  // The bank writes of this cycle and of 4 and 8 cycles back are those of the
  // three previous slots of the same path, the only writes to its words since
  // the read in cycle 0. The merge is made here, one cycle ahead of the add, so
  // the writes are taken from the write registers and history entries 3 and 7.
  function automatic logic [13:0] merge(input logic [2:0] hit, input logic [13:0] newest, input logic [13:0] middle, input logic [13:0] oldest, input logic [13:0] carried);
    if (hit[0]) begin
      return newest;
    end
    if (hit[1]) begin
      return middle;
    end
    if (hit[2]) begin
      return oldest;
    end
    return carried;
  endfunction

  // The step is the floor of Delta, and its carry, one where Delta is the
  // floor plus one, enters as the carry in of the add: {a, 1} + {b, carry}
  // is 2 (a + b + carry) + 1.
  function automatic logic [55:0] saturate_add(input logic [55:0] word, input logic [3:0][17:0] step, input logic [3:0] carry);
    logic [55:0] result;
    result = word;
    for (int c = 0; c < 4; c++) begin
      logic signed [19:0] wide;
      logic signed [18:0] sum;
      wide = {19'($signed(word[12 * c +: 12])), 1'b1} + {19'($signed(step[c])), carry[c]};
      sum = wide[19:1];
      if (sum > 19'sd2047) begin
        result[12 * c +: 12] = 12'h7ff;
      end else if (sum < -19'sd2048) begin
        result[12 * c +: 12] = 12'h800;
      end else begin
        result[12 * c +: 12] = sum[11:0];
      end
    end
    return result;
  endfunction

  logic [3:0][55:0] merged;
  logic [3:0][55:0] merged_q;

  for (genvar b = 0; b < 4; b++) begin : g_merge
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      assign merged[b][14 * quarter +: 14] = merge(match_q[quarter][b], current_write[b][14 * quarter +: 14], ~history_q[3][b][14 * quarter +: 14],
                                                   ~history_q[7][b][14 * quarter +: 14], carried_q[11][b][14 * quarter +: 14]);
    end
  end

  always_ff @(posedge clk) begin
    merged_q <= merged;
  end

  // ==========================================================================
  // Cycle 12: saturating add
  // ==========================================================================

  logic [3:0][55:0] added;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      added[b] = saturate_add(merged_q[b], delta[b], delta_carry[b]);
    end
  end

  logic [3:0][55:0] added_q;

  always_ff @(posedge clk) begin
    added_q <= added;
  end

  // ==========================================================================
  // Cycle 13: energy update on bank j mod 4
  // ==========================================================================

  // E_m + (pw - E_m) / 8, the quotient truncated toward zero: the floor,
  // plus one for a negative difference with a dropped bit set
  function automatic logic [55:0] smooth(input logic [55:0] word, input logic [7:0] power);
    logic [7:0] energy;
    logic signed [8:0] difference;
    energy = word[55:48];
    difference = $signed({1'b0, power}) - $signed({1'b0, energy});
    return {energy + 8'(difference >>> 3) + 8'(difference[8] & (|difference[2:0])), word[47:0]};
  endfunction

  logic [3:0][55:0] updated;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (phase_q[13] == 2'(b)) begin
        updated[b] = smooth(added_q[b], update_power);
      end else begin
        updated[b] = added_q[b];
      end
    end
  end

  logic [3:0][55:0] updated_q;

  always_ff @(posedge clk) begin
    updated_q <= updated;
  end

  // ==========================================================================
  // Cycle 14: write registers
  // ==========================================================================

  logic [3:0][55:0] next_word;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      next_word[b] = ext_write[b] ? ext_data : updated_q[b];
    end
  end

  logic [55:0] write_bank0_q;
  logic [55:0] write_bank1_q;
  logic [55:0] write_bank2_q;
  logic [55:0] write_bank3_q;

  always_ff @(posedge clk) begin
    write_bank0_q <= next_word[0];
    write_bank1_q <= next_word[1];
    write_bank2_q <= next_word[2];
    write_bank3_q <= next_word[3];
    for (int b = 0; b < 4; b++) begin
      write_address_q[b] <= ext_write[b] ? ext_address : address_q[14][b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= '0;
    end else begin
      write_enable_q <= ext_write | {4{adapt_q[14]}};
    end
  end

  assign write_word = {write_bank3_q, write_bank2_q, write_bank1_q, write_bank0_q};
  assign write_enable = write_enable_q;
  assign write_address = write_address_q;
  assign write_data = write_word;

  // ==========================================================================
  // Checks
  // ==========================================================================

  for (genvar b = 0; b < 4; b++) begin : check
    // The front end never places an external write on a scatter write of the same bank
    assert property (@(posedge clk) disable iff (rst) !(ext_write[b] && adapt_q[14]));

    // Every scatter write lands exactly 15 cycles after the read of its sample
    /* verilator lint_off TICKCOUNT */
    assert property (@(posedge clk) disable iff (rst)
      !(write_enable_q[b] && !$past(ext_write[b]))
      || ($past(read_enable && sample_adapt, 15) && write_address_q[b] == $past(read_address[b], 15)));
    /* verilator lint_on TICKCOUNT */
  end

endmodule
