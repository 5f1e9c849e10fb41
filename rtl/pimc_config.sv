// ============================================================================
// pimc_config.sv    Configuration decoder, path registers, loads and alarms
// ============================================================================

module pimc_config #(
  parameter int TAPS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [1:0]             slot,
  input  logic                   config_valid,
  input  logic [31:0]            config_word,
  input  logic [3:0]             ref_drop,
  input  logic [3:0]             rx_drop,
  input  logic                   miss,
  input  logic [3:0]             saturated,
  output logic [3:0]             enable,
  output logic [3:0]             enable_next,
  output logic [3:0]             restart,
  output logic [3:0]             history_clear,
  output logic [39:0]            delay,
  output logic                   adapt_ahead,
  output logic [3:0]             s0_step,
  output logic [(TAPS-1)*32-1:0] s0_taps,
  output logic [3:0]             load_write,
  output logic [5:0]             load_address,
  output logic [63:0]            load_data,
  output logic [3:0]             stat_alarm
);

  localparam int TAP_BITS = (TAPS - 1) * 32;

  localparam logic [5:0] ADDRESS_ENABLE       = 6'h00;
  localparam logic [5:0] ADDRESS_DELAY        = 6'h01;
  localparam logic [5:0] ADDRESS_STEP         = 6'h02;
  localparam logic [5:0] ADDRESS_APPLY        = 6'h03;
  localparam logic [5:0] ADDRESS_ALARM_CLEAR  = 6'h04;
  localparam logic [5:0] ADDRESS_TAP_DIRECT   = 6'h08;
  localparam logic [5:0] ADDRESS_TAP_CONJ     = 6'h0C;
  localparam logic [5:0] ADDRESS_STAGE_DIRECT = 6'h10;
  localparam logic [5:0] ADDRESS_STAGE_CONJ   = 6'h11;
  localparam logic [5:0] ADDRESS_STAGE_ENERGY = 6'h12;
  localparam logic [5:0] ADDRESS_LOAD         = 6'h13;

  localparam logic [2:0] SETTLED = 3'd4;

  // --------------------------------------------------------------------------
  // Word decode
  // --------------------------------------------------------------------------

  logic [1:0]  word_path;
  logic [5:0]  word_address;
  logic [23:0] word_value;
  logic        is_enable;
  logic        is_delay;
  logic        is_step;
  logic        is_apply;
  logic        is_alarm_clear;
  logic        is_tap_direct;
  logic        is_tap_conj;
  logic        is_stage_direct;
  logic        is_stage_conj;
  logic        is_stage_energy;
  logic        is_stage;
  logic        is_load;
  logic        is_known;

  assign word_path    = config_word[31:30];
  assign word_address = config_word[29:24];
  assign word_value   = config_word[23:0];

  assign is_enable       = word_address == ADDRESS_ENABLE;
  assign is_delay        = word_address == ADDRESS_DELAY;
  assign is_step         = word_address == ADDRESS_STEP;
  assign is_apply        = word_address == ADDRESS_APPLY;
  assign is_alarm_clear  = word_address == ADDRESS_ALARM_CLEAR;
  assign is_tap_direct   = word_address[5:2] == ADDRESS_TAP_DIRECT[5:2] && word_address[1:0] != 2'd3;
  assign is_tap_conj     = word_address[5:2] == ADDRESS_TAP_CONJ[5:2] && word_address[1:0] != 2'd3;
  assign is_stage_direct = word_address == ADDRESS_STAGE_DIRECT;
  assign is_stage_conj   = word_address == ADDRESS_STAGE_CONJ;
  assign is_stage_energy = word_address == ADDRESS_STAGE_ENERGY;
  assign is_stage        = is_stage_direct | is_stage_conj | is_stage_energy;
  assign is_load         = word_address == ADDRESS_LOAD;

  assign is_known = is_enable | is_delay | is_step | is_apply | is_alarm_clear
                  | is_tap_direct | is_tap_conj | is_stage | is_load;

  // --------------------------------------------------------------------------
  // Refusals
  // --------------------------------------------------------------------------

  logic       load_pending;
  logic [1:0] load_path;
  logic [5:0] load_point;
  logic       path_enabled;
  logic       path_loading;
  logic       delay_in_range;
  logic       enable_refused;
  logic       delay_refused;
  logic       load_refused;
  logic       stage_refused;
  logic       refused;
  logic       load_accept;

  assign path_enabled   = enable[word_path];
  assign path_loading   = load_pending && load_path == word_path;
  assign delay_in_range = word_value[9:0] >= 10'd6 && word_value[9:0] <= 10'd512;

  assign enable_refused = is_enable & word_value[0] & ~path_enabled & path_loading;
  assign delay_refused  = is_delay & (path_enabled | ~delay_in_range);
  assign load_refused   = is_load & (path_enabled | word_value[5:0] > 6'd34 | load_pending);
  assign stage_refused  = is_stage & load_pending;
  assign refused        = config_valid & (~is_known | enable_refused | delay_refused | load_refused | stage_refused);
  assign load_accept    = config_valid & is_load & ~load_refused;

  // --------------------------------------------------------------------------
  // Path registers
  // --------------------------------------------------------------------------

  logic [4:0]          step_next [4];
  logic [TAP_BITS-1:0] taps_next [4];
  logic [2:0]          settle [4];

  for (genvar path = 0; path < 4; path++) begin : g_path
    logic                selected;
    logic                path_clk;
    logic                change;
    logic                apply;
    logic                enable_q;
    logic [9:0]          delay_q;
    logic [4:0]          step_shadow;
    logic [4:0]          step_work;
    logic [TAP_BITS-1:0] taps_shadow;
    logic [TAP_BITS-1:0] taps_work;

    assign selected = config_valid && word_path == 2'(path);
    assign change   = selected & is_enable & ~enable_refused & (word_value[0] ^ enable[path]);
    assign apply    = selected & is_apply;

    assign restart[path]       = change;
    assign history_clear[path] = change & word_value[0];
    assign enable_next[path]   = change ? word_value[0] : enable[path];
    assign step_next[path]     = apply ? step_shadow : step_work;
    assign taps_next[path]     = apply ? taps_shadow : taps_work;
    assign enable[path]        = enable_q;
    assign delay[10*path +: 10] = delay_q;

    pimc_clock_gate u_path_gate (
      .clk         (clk),
      .enable      (rst | selected),
      .test_enable (scan_en),
      .gated_clk   (path_clk)
    );

    always_ff @(posedge path_clk) begin
      if (rst) begin
        enable_q     <= 1'b0;
        delay_q      <= 10'd6;
        step_shadow  <= 5'd0;
        step_work    <= 5'd0;
        taps_shadow  <= '0;
        taps_work    <= '0;
      end
      else begin
        enable_q     <= enable_next[path];
        step_work    <= step_next[path];
        taps_work    <= taps_next[path];
        if (is_delay & ~delay_refused)
          delay_q <= word_value[9:0];
        if (is_step)
          step_shadow <= word_value[4:0];
        for (int tap = 1; tap < TAPS; tap++) begin
          if (is_tap_direct && word_address[1:0] == 2'(tap - 1))
            taps_shadow[(tap-1)*16 +: 16] <= word_value[15:0];
          if (is_tap_conj && word_address[1:0] == 2'(tap - 1))
            taps_shadow[(TAPS-1+tap-1)*16 +: 16] <= word_value[15:0];
        end
      end
    end

    // Slots of the path counted after a disable. A load waits for four of
    // them, so that the last write in flight of the path has landed.
    always_ff @(posedge clk) begin
      if (rst)
        settle[path] <= SETTLED;
      else if (history_clear[path])
        settle[path] <= 3'd0;
      else if (!enable[path] && slot == 2'(path) && settle[path] != SETTLED)
        settle[path] <= settle[path] + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration in force for the sample of the next slot
  // --------------------------------------------------------------------------

  logic [1:0] slot_ahead;

  assign slot_ahead  = slot + 2'd1;
  assign adapt_ahead = step_next[slot_ahead][4];

  always_ff @(posedge clk) begin
    s0_step <= step_next[slot_ahead][3:0];
    s0_taps <= taps_next[slot_ahead];
  end

  // --------------------------------------------------------------------------
  // Staging register
  // --------------------------------------------------------------------------

  // A pending load reads the staging register when it fires, so stage words
  // are refused until its write
  logic        stage_clk;
  logic [55:0] staging;

  pimc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (rst | (config_valid & is_stage & ~stage_refused)),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      staging <= '0;
    end
    else begin
      if (is_stage_direct)
        staging[23:0] <= word_value;
      if (is_stage_conj)
        staging[47:24] <= word_value;
      if (is_stage_energy)
        staging[55:48] <= word_value[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Load
  // --------------------------------------------------------------------------

  // The write is in the first slot p+3 cycle at or after both the word's
  // cycle plus two and the settled point of the path. It is presented to the
  // loop in the slot p+2 cycle before, which can be the decode cycle itself.
  logic [1:0] fire_path;
  logic       fire_waiting;
  logic       fire_now;
  logic       fire;
  logic       load_writing;
  logic [1:0] write_path;
  logic [5:0] write_point;

  assign fire_path    = slot + 2'd2;
  assign fire_waiting = load_pending && load_path == fire_path && settle[fire_path] == SETTLED;
  assign fire_now     = load_accept && word_path == fire_path && settle[fire_path] == SETTLED;
  assign fire         = fire_waiting | fire_now;
  assign write_path   = load_pending ? load_path : word_path;
  assign write_point  = load_pending ? load_point : word_value[5:0];

  assign load_write   = fire ? 4'(1 << write_point[1:0]) : 4'd0;
  assign load_address = {write_path, 3'd0} + {4'd0, write_path} + {2'd0, write_point[5:2]};
  assign load_data    = {8'd0, staging};

  // Pending from the decode cycle through the write cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
      load_writing <= 1'b0;
    end
    else begin
      load_writing <= fire;
      if (load_accept)
        load_pending <= 1'b1;
      else if (load_writing)
        load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_accept) begin
      load_path  <= word_path;
      load_point <= word_value[5:0];
    end
  end

  // --------------------------------------------------------------------------
  // Sticky alarms
  // --------------------------------------------------------------------------

  logic [3:0] alarm_set;
  logic [3:0] alarm_clear;

  for (genvar path = 0; path < 4; path++) begin : g_alarm
    assign alarm_set[path]   = ref_drop[path] | rx_drop[path]
                             | (miss && slot == 2'(path))
                             | (refused && word_path == 2'(path))
                             | saturated[path];
    assign alarm_clear[path] = config_valid && is_alarm_clear && word_path == 2'(path);
  end

  // A set in the same cycle as a clear wins
  always_ff @(posedge clk) begin
    if (rst)
      stat_alarm <= 4'd0;
    else
      stat_alarm <= (stat_alarm & ~alarm_clear) | alarm_set;
  end

endmodule
