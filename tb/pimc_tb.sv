// ============================================================================
// pimc_tb.sv    Self-checking top-level testbench of pimc
// ============================================================================

`timescale 1ns/1ps

module pimc_tb;

  localparam int PATHS           = 4;
  localparam int PRINT_LIMIT     = 20;
  localparam int WATCHDOG_CYCLES = 200;
  localparam int RESET_CYCLES    = 3;
  localparam int UNSEEN          = -1000;

  // ==========================================================================
  // Case records
  // ==========================================================================

  typedef struct packed {
    int           cycle;
    logic         rst_n;
    logic [3:0]   ref_valid;
    logic         ref_tag;
    logic [127:0] ref_data;
    logic [3:0]   rx_valid;
    logic [127:0] rx_data;
  } stimulus_t;

  typedef enum logic [1:0] {
    RESIDUAL,
    ALARM,
    READY
  } expect_kind_t;

  typedef struct packed {
    int           cycle;
    expect_kind_t kind;
    logic [1:0]   path;
    logic [31:0]  value;
  } expect_t;

  stimulus_t stimulus[$];
  expect_t   expected[$];
  string     figure_names[$];
  real       figure_values[$];

  int last_cycle   = -1;
  int window_first = -1;
  int window_last  = -1;
  int setup_errors = 0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b1;
  logic [3:0]   ref_valid = '0;
  logic [127:0] ref_data  = '0;
  logic         ref_tag   = 1'b0;
  logic [3:0]   rx_valid  = '0;
  logic [127:0] rx_data   = '0;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [3:0]   res_valid;
  logic [127:0] res_data;
  logic         stat_ready;
  logic [3:0]   stat_alarm;
  logic [15:0]  scan_out;

  pimc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ref_valid  (ref_valid),
    .ref_data   (ref_data),
    .ref_tag    (ref_tag),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .stat_ready (stat_ready),
    .stat_alarm (stat_alarm),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic bit skipped_line(string line);
    for (int index = 0; index < line.len(); index++) begin
      if (line[index] == "#")
        return 1'b1;
      if (line[index] != " " && line[index] != "\t" && line[index] != "\n" && line[index] != "\r")
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic setup_error(string message);
    $display("BENCH ERROR %s", message);
    setup_errors++;
  endtask

  task automatic load_stimulus(string file_name);
    int           file;
    int           line_number = 0;
    int           fields;
    string        line;
    string        kind;
    stimulus_t    entry;
    int           previous = -1;
    int           cycle;
    logic         reset;
    logic [3:0]   ref_valid_value;
    logic         ref_tag_value;
    logic [127:0] ref_data_value;
    logic [3:0]   rx_valid_value;
    logic [127:0] rx_data_value;

    file = $fopen(file_name, "r");
    if (file == 0) begin
      setup_error($sformatf("cannot open %s", file_name));
      return;
    end

    while ($fgets(line, file) > 0) begin
      line_number++;
      if (skipped_line(line))
        continue;
      void'($sscanf(line, "%s", kind));

      if (kind == "C") begin
        fields = $sscanf(line, "C %d %h %h %h %h %h %h", cycle, reset, ref_valid_value, ref_tag_value,
                         ref_data_value, rx_valid_value, rx_data_value);
        entry  = {cycle, reset, ref_valid_value, ref_tag_value, ref_data_value, rx_valid_value, rx_data_value};
        if (fields != 7)
          setup_error($sformatf("%s:%0d unreadable C line", file_name, line_number));
        else if (entry.cycle <= previous)
          setup_error($sformatf("%s:%0d cycle %0d out of order", file_name, line_number, entry.cycle));
        else begin
          stimulus.push_back(entry);
          previous = entry.cycle;
        end
      end

      else if (kind == "E") begin
        if (last_cycle >= 0)
          setup_error($sformatf("%s:%0d second E line", file_name, line_number));
        else if ($sscanf(line, "E %d", last_cycle) != 1 || last_cycle < 0) begin
          setup_error($sformatf("%s:%0d unreadable E line", file_name, line_number));
          last_cycle = -1;
        end
      end

      else
        setup_error($sformatf("%s:%0d unknown line %s", file_name, line_number, kind));
    end
    $fclose(file);

    if (last_cycle < 0)
      setup_error($sformatf("%s has no E line", file_name));
  endtask

  task automatic load_expected(string file_name);
    int      file;
    int      line_number = 0;
    int      fields;
    string   line;
    string   kind;
    string   name;
    int      cycle;
    int      path;
    int      first;
    int      last;
    real     value;
    expect_t entry;
    int      previous = -1;

    file = $fopen(file_name, "r");
    if (file == 0) begin
      setup_error($sformatf("cannot open %s", file_name));
      return;
    end

    while ($fgets(line, file) > 0) begin
      line_number++;
      if (skipped_line(line))
        continue;
      void'($sscanf(line, "%s", kind));
      entry = '0;

      if (kind == "R") begin
        logic [15:0] in_phase;
        logic [15:0] quadrature;
        fields      = $sscanf(line, "R %d %h %h %h", cycle, path, in_phase, quadrature);
        entry.kind  = RESIDUAL;
        entry.path  = path[1:0];
        entry.value = {in_phase, quadrature};
        if (fields != 4 || path < 0 || path >= PATHS)
          fields = -1;
      end

      else if (kind == "A") begin
        logic [3:0] alarm;
        fields      = $sscanf(line, "A %d %h", cycle, alarm);
        entry.kind  = ALARM;
        entry.value = 32'(alarm);
        if (fields != 2)
          fields = -1;
      end

      else if (kind == "S") begin
        logic ready;
        fields      = $sscanf(line, "S %d %h", cycle, ready);
        entry.kind  = READY;
        entry.value = 32'(ready);
        if (fields != 2)
          fields = -1;
      end

      else if (kind == "W") begin
        if ($sscanf(line, "W %d %d", first, last) != 2 || first < 0 || last <= first || window_first >= 0)
          setup_error($sformatf("%s:%0d unreadable or second W line", file_name, line_number));
        else begin
          window_first = first;
          window_last  = last;
        end
        continue;
      end

      else if (kind == "F") begin
        if ($sscanf(line, "F %s %f", name, value) != 2)
          setup_error($sformatf("%s:%0d unreadable F line", file_name, line_number));
        else begin
          figure_names.push_back(name);
          figure_values.push_back(value);
        end
        continue;
      end

      else begin
        setup_error($sformatf("%s:%0d unknown line %s", file_name, line_number, kind));
        continue;
      end

      if (fields < 0)
        setup_error($sformatf("%s:%0d unreadable %s line", file_name, line_number, kind));
      else if (cycle < previous)
        setup_error($sformatf("%s:%0d cycle %0d out of order", file_name, line_number, cycle));
      else begin
        entry.cycle = cycle;
        expected.push_back(entry);
        previous = cycle;
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns = 0.0;
  int  period_ps = 0;

  // Edge 0 comes one full period after time zero, so rst_n can be dropped
  // with a clean falling edge before the first rising edge.
  initial begin : clock
    wait (period_ps > 0);
    #(period_ps / 1000.0);
    forever begin
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
      #((period_ps - period_ps / 2) / 1000.0);
    end
  end

  // ==========================================================================
  // Checking state
  // ==========================================================================

  int          stimulus_index  = 0;
  int          expect_index    = 0;
  int          mismatches      = 0;
  int          case_mismatches = 0;
  int          figure_errors   = 0;

  logic [3:0]  lane_known      = '0;
  logic [31:0] lane_expected[PATHS];
  logic        alarm_known     = 1'b0;
  logic [3:0]  alarm_expected  = '0;
  logic        ready_known     = 1'b0;
  logic        ready_expected  = 1'b0;

  // rst_n of the two cycles before the current one, [0] the later. The
  // bench holds rst_n low in cycle -1.
  logic [1:0]  rst_n_before   = 2'b10;

  // After power-up the outputs are unknown until the end of the first cycle
  // with the internal reset asserted, so the ports of each case are compared
  // only after it
  logic        outputs_known  = 1'b0;

  // Measured figures
  int last_accepted[PATHS];
  int accepted_cycles[PATHS][$];
  int window_count[PATHS];
  int window_start[PATHS];
  int window_end[PATHS];
  int dropped_samples         = 0;
  int residual_latency_cycles = 0;

  task automatic mismatch(int cycle, string signal, logic [31:0] expected_value, logic [31:0] actual_value,
                          int digits);
    mismatches++;
    case_mismatches++;
    if (case_mismatches <= PRINT_LIMIT)
      $display("MISMATCH cycle %0d %s expected %s actual %s", cycle, signal, hex_text(expected_value, digits),
               hex_text(actual_value, digits));
    if (case_mismatches == PRINT_LIMIT)
      $display("MISMATCH further details suppressed, still counting");
  endtask

  function automatic string hex_text(logic [31:0] value, int digits);
    case (digits)
      1:       return $sformatf("%01h", value[3:0]);
      4:       return $sformatf("%04h", value[15:0]);
      default: return $sformatf("%04h %04h", value[31:16], value[15:0]);
    endcase
  endfunction

  // ==========================================================================
  // Drive and compare
  // ==========================================================================

  task automatic drive_cycle(int cycle);
    stimulus_t entry;

    entry = '0;
    entry.rst_n = cycle >= 0;
    if (stimulus_index < stimulus.size() && stimulus[stimulus_index].cycle == cycle) begin
      entry = stimulus[stimulus_index];
      stimulus_index++;
    end

    rst_n     = entry.rst_n;
    ref_valid = entry.ref_valid;
    ref_tag   = entry.ref_tag;
    ref_data  = entry.ref_data;
    rx_valid  = entry.rx_valid;
    rx_data   = entry.rx_data;
  endtask

  task automatic check_cycle(int cycle);
    logic [3:0] valid_expected = '0;
    logic       internal_reset;
    expect_t    entry;

    internal_reset = rst_n_before[1] !== 1'b1;

    // Expected values of this cycle
    while (expect_index < expected.size() && expected[expect_index].cycle == cycle) begin
      entry = expected[expect_index];
      expect_index++;
      case (entry.kind)
        RESIDUAL: begin
          if (valid_expected[entry.path])
            setup_error($sformatf("cycle %0d second R line of path %0d", cycle, entry.path));
          valid_expected[entry.path] = 1'b1;
          lane_known[entry.path]     = 1'b1;
          lane_expected[entry.path]  = entry.value;
        end
        ALARM: begin
          alarm_known    = 1'b1;
          alarm_expected = entry.value[3:0];
        end
        default: begin
          ready_known    = 1'b1;
          ready_expected = entry.value[0];
        end
      endcase
    end

    // Port comparison
    if (!outputs_known) begin
      if (internal_reset)
        outputs_known = 1'b1;
      rst_n_before = {rst_n_before[0], rst_n};
      return;
    end
    if (res_valid !== valid_expected)
      mismatch(cycle, "res_valid", 32'(valid_expected), 32'(res_valid), 1);
    for (int path = 0; path < PATHS; path++)
      if (lane_known[path] && res_data[32*path +: 32] !== lane_expected[path])
        mismatch(cycle, $sformatf("res_data[%0d]", path), lane_expected[path], res_data[32*path +: 32], 8);
    if (alarm_known && stat_alarm !== alarm_expected)
      mismatch(cycle, "stat_alarm", 32'(alarm_expected), 32'(stat_alarm), 1);
    if (ready_known && stat_ready !== ready_expected)
      mismatch(cycle, "stat_ready", 32'(ready_expected), 32'(stat_ready), 1);

    // Residuals seen at the ports
    for (int path = 0; path < PATHS; path++) begin
      if (res_valid[path] !== 1'b1)
        continue;
      if (cycle >= window_first && cycle <= window_last) begin
        if (window_count[path] == 0)
          window_start[path] = cycle;
        window_end[path] = cycle;
        window_count[path]++;
      end
      if (accepted_cycles[path].size() > 0) begin
        int latency = cycle - accepted_cycles[path].pop_front();
        if (latency > residual_latency_cycles)
          residual_latency_cycles = latency;
      end
      else
        mismatch(cycle, $sformatf("res_valid[%0d] without accepted sample", path), 32'd0, 32'd1, 1);
    end

    // Receive samples accepted in this cycle
    if (!internal_reset && stat_ready === 1'b1) begin
      for (int path = 0; path < PATHS; path++) begin
        if (rx_valid[path] && cycle - last_accepted[path] > 3) begin
          accepted_cycles[path].push_back(cycle);
          last_accepted[path] = cycle;
        end
      end
    end

    // The internal reset, two cycles after rst_n, clears the block at the
    // end of this cycle. Samples in flight are lost, and res_data is
    // unknown until the path's next residual.
    if (internal_reset) begin
      for (int path = 0; path < PATHS; path++) begin
        dropped_samples += accepted_cycles[path].size();
        accepted_cycles[path].delete();
      end
      lane_known = '0;
    end
    rst_n_before = {rst_n_before[0], rst_n};
  endtask

  // ==========================================================================
  // Case state
  // ==========================================================================

  task automatic clear_case();
    stimulus.delete();
    expected.delete();
    figure_names.delete();
    figure_values.delete();
    last_cycle              = -1;
    window_first            = -1;
    window_last             = -1;
    stimulus_index          = 0;
    expect_index            = 0;
    case_mismatches         = 0;
    lane_known              = '0;
    alarm_known             = 1'b0;
    ready_known             = 1'b0;
    outputs_known           = 1'b0;
    dropped_samples         = 0;
    residual_latency_cycles = 0;
    for (int path = 0; path < PATHS; path++) begin
      last_accepted[path] = UNSEEN;
      accepted_cycles[path].delete();
      window_count[path]  = 0;
      window_start[path]  = 0;
      window_end[path]    = 0;
      lane_expected[path] = '0;
    end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic report_figures();
    real lowest_rate = 0.0;
    real rounded_rate;
    real rate;
    real difference;
    bit  known;

    for (int path = 0; path < PATHS; path++) begin
      dropped_samples += accepted_cycles[path].size();
      if (window_count[path] < 2) begin
        setup_error($sformatf("path %0d has %0d residuals in the window", path, window_count[path]));
        continue;
      end
      rate = (window_count[path] - 1) * 1000.0 / ((window_end[path] - window_start[path]) * period_ns);
      $display("BENCH path %0d: %0d residuals in cycles %0d to %0d, %.3f Msps", path, window_count[path],
               window_start[path], window_end[path], rate);
      if (path == 0 || rate < lowest_rate)
        lowest_rate = rate;
    end
    rounded_rate = $floor(lowest_rate * 100.0 + 0.5) / 100.0;

    $display("FIGURE workload_msps %.2f", rounded_rate);
    $display("FIGURE dropped_samples %0d", dropped_samples);
    $display("FIGURE residual_latency_cycles %0d", residual_latency_cycles);

    foreach (figure_names[index]) begin
      known = 1'b1;
      case (figure_names[index])
        "workload_msps":           difference = rounded_rate - figure_values[index];
        "dropped_samples":         difference = dropped_samples - figure_values[index];
        "residual_latency_cycles": difference = residual_latency_cycles - figure_values[index];
        default:                   known = 1'b0;
      endcase
      if (!known)
        setup_error($sformatf("unknown figure %s", figure_names[index]));
      else if (difference > 0.0105 || difference < -0.0105) begin
        $display("MISMATCH figure %s expected %g", figure_names[index], figure_values[index]);
        figure_errors++;
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  bit finished = 1'b0;

  // $finish ends the run only at the end of the time step, so a second
  // verdict is suppressed here.
  task automatic finish(bit passed);
    if (finished)
      return;
    finished = 1'b1;
    if (passed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  int watchdog_edges = 0;
  int watchdog_limit = 0;

  initial begin : run
    string test_list;
    string test_names[$];
    string cases_folder = "tests/cases";
    int    start;
    int    first_cycle;

    // Arguments, one case or a comma list played one after another
    if (!$value$plusargs("test=%s", test_list))
      setup_error("no +test=NAME");
    else begin
      start = 0;
      for (int index = 0; index <= test_list.len(); index++) begin
        if (index < test_list.len() && test_list[index] != ",")
          continue;
        if (index == start)
          setup_error($sformatf("empty case name in +test=%s", test_list));
        else
          test_names.push_back(test_list.substr(start, index - 1));
        start = index + 1;
      end
    end
    void'($value$plusargs("cases=%s", cases_folder));
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns < 0.01 || period_ns > 1000.0)
      setup_error("no usable +period_ns=X");

    foreach (test_names[number]) begin
      if (setup_errors != 0 || finished)
        break;
      clear_case();
      load_stimulus({cases_folder, "/", test_names[number], ".stim"});
      load_expected({cases_folder, "/", test_names[number], ".exp"});
      if (setup_errors != 0)
        break;
      $display("BENCH case %s in %s: %0d stimulus and %0d result lines, cycles 0 to %0d, period %.3f ns",
               test_names[number], cases_folder, stimulus.size(), expected.size(), last_cycle, period_ns);

      // Reset before edge 0. A later case of the list starts with rst_n
      // low for the minimum reset length after the last case's E cycle.
      first_cycle = 0;
      if (number == 0) begin
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        #((period_ps / 4) / 1000.0);
        rst_n = 1'b0;
      end
      else
        first_cycle = -RESET_CYCLES;
      watchdog_edges = 0;
      watchdog_limit = last_cycle - first_cycle + 1 + WATCHDOG_CYCLES;

      // Cycle loop
      for (int cycle = first_cycle; cycle <= last_cycle && !finished; cycle++) begin
        @(posedge clk);
        #((period_ps / 8) / 1000.0);
        drive_cycle(cycle);
        #((period_ps - 2 * (period_ps / 8)) / 1000.0);
        check_cycle(cycle);
      end

      if (window_first >= 0 || figure_names.size() > 0)
        report_figures();

      if (stimulus_index != stimulus.size())
        setup_error($sformatf("%0d stimulus lines after cycle %0d", stimulus.size() - stimulus_index, last_cycle));
      if (expect_index != expected.size())
        setup_error($sformatf("%0d expected lines after cycle %0d", expected.size() - expect_index, last_cycle));
    end

    if (!finished)
      $display("BENCH %0d mismatches, %0d figure errors, %0d case errors", mismatches, figure_errors, setup_errors);
    finish(mismatches == 0 && figure_errors == 0 && setup_errors == 0);
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    wait (period_ps > 0);
    forever begin
      @(posedge clk);
      watchdog_edges++;
      if (watchdog_edges > watchdog_limit) begin
        $display("BENCH watchdog expired %0d cycles after cycle %0d", WATCHDOG_CYCLES, last_cycle);
        finish(1'b0);
      end
    end
  end

endmodule
