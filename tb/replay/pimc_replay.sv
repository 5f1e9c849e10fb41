// ============================================================================
// pimc_replay.sv    Stand-in pimc that replays an expected-output file
// ============================================================================

// The testbench is built against this module in place of the RTL to show
// that it fails on a bad input. +flip_residual=N flips bit 0 of the I part
// of the N-th R line, +drop_alarm=N and +drop_ready=N drop the N-th A or S line.
module pimc #(parameter int TAPS = 3) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   ref_valid,
  input  logic [127:0] ref_data,
  input  logic         ref_tag,
  input  logic [3:0]   rx_valid,
  input  logic [127:0] rx_data,
  output logic [3:0]   res_valid,
  output logic [127:0] res_data,
  output logic         stat_ready,
  output logic [3:0]   stat_alarm,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);
  int kinds[$], cycles[$], paths[$], values[$];
  int edge_count = 0, next = 0;
  assign scan_out = '0;

  // A comma list in +test plays its cases one after another, each from the
  // edge that follows the last case's E cycle and three reset cycles, as the
  // bench drives them
  initial begin
    string list, line, kind, folder = "tests/cases";
    int file, cycle, path, first, second, flip = 0, drop = 0, drop_ready = 0, r_seen = 0, a_seen = 0, s_seen = 0;
    int start = 0, offset = 0, last;
    string names[$];
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("cases=%s", folder));
    void'($value$plusargs("flip_residual=%d", flip));
    void'($value$plusargs("drop_alarm=%d", drop));
    void'($value$plusargs("drop_ready=%d", drop_ready));
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        names.push_back(list.substr(start, index - 1));
        start = index + 1;
      end

    foreach (names[number]) begin
      file = $fopen({folder, "/", names[number], ".exp"}, "r");
      while ($fgets(line, file) > 0) begin
        if ($sscanf(line, "%s", kind) != 1 || kind == "#") continue;
        if (kind == "R") begin
          void'($sscanf(line, "R %d %h %h %h", cycle, path, first, second));
          r_seen++;
          if (r_seen == flip) first = first ^ 1;
          kinds.push_back(0); cycles.push_back(offset + cycle); paths.push_back(path); values.push_back((first << 16) | second);
        end else if (kind == "A") begin
          void'($sscanf(line, "A %d %h", cycle, first));
          a_seen++;
          if (a_seen != drop) begin
            kinds.push_back(1); cycles.push_back(offset + cycle); paths.push_back(0); values.push_back(first);
          end
        end else if (kind == "S") begin
          void'($sscanf(line, "S %d %h", cycle, first));
          s_seen++;
          if (s_seen == drop_ready) continue;
          kinds.push_back(2); cycles.push_back(offset + cycle); paths.push_back(0); values.push_back(first);
        end
      end
      $fclose(file);

      file = $fopen({folder, "/", names[number], ".stim"}, "r");
      last = 0;
      while ($fgets(line, file) > 0)
        if ($sscanf(line, "E %d", cycle) == 1) last = cycle;
      $fclose(file);
      offset += last + 1 + 3;
    end
  end

  always @(posedge clk) begin
    res_valid <= '0;
    while (next < cycles.size() && cycles[next] == edge_count) begin
      case (kinds[next])
        0: begin res_valid[paths[next]] <= 1'b1; res_data[32*paths[next] +: 32] <= values[next]; end
        1: stat_alarm <= values[next][3:0];
        2: stat_ready <= values[next][0];
      endcase
      next++;
    end
    edge_count <= edge_count + 1;
  end
endmodule
