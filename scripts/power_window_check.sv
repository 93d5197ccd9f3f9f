// ============================================================================
// power_window_check.sv  Bounds of the two power operating points
// ============================================================================
//
// Bound into the bench for its workload run. It finds, from the run itself:
//   streaming      the 2,560 cycles of the bench's throughput window: from the
//                  clock edge before the edge that takes its first beat to the
//                  edge that takes its last beat
//   configuration  the fault-map loading: from the core clock edge that first
//                  sees a register request to the edge that first sees the
//                  request of the GAIN write that follows the map
// and judges the bounds given as plusargs (+stream_from_ns, +stream_to_ns,
// +config_from_ns, +config_to_ns) against them. A configured window frames
// its operating point when it holds every cycle of the point and at most
// SPARE_CYCLES more.

`timescale 1ns / 1ps

module power_window_monitor
  import pdr_model_pkg::*;
(
  input logic   clk,
  input longint cycle,
  input longint window_first_cycle,
  input longint window_last_cycle,
  input longint window_beats,
  input logic   reg_req,
  input logic   reg_we,
  input logic [15:0] reg_addr,
  input logic   fig_valid,
  input int     errors
);

  localparam int SPARE_CYCLES = 2;

  realtime edge_time [longint];
  realtime config_first = -1.0;
  realtime config_last  = -1.0;
  longint  config_requests = 0;
  longint  config_figures  = 0;
  logic    request_seen = 1'b0;

  always @(posedge clk) begin
    edge_time[cycle] = $realtime;
    if (reg_req === 1'b1 && !request_seen) begin
      if (config_last < 0.0) begin
        config_requests++;
      end
      if (config_first < 0.0) begin
        config_first = $realtime;
      end
      if (config_last < 0.0 && reg_we === 1'b1 && reg_addr === ADDR_GAIN) begin
        config_last = $realtime;
      end
    end
    if (config_first >= 0.0 && config_last < 0.0 && fig_valid === 1'b1) begin
      config_figures++;
    end
    request_seen = (reg_req === 1'b1);
  end

  function automatic int judge(string point, realtime first, realtime last, longint cycles,
                               real period);
    real from_ns;
    real to_ns;
    int  failures;
    failures = 0;
    if (!$value$plusargs($sformatf("%s_from_ns=%%f", point), from_ns) ||
        !$value$plusargs($sformatf("%s_to_ns=%%f", point), to_ns)) begin
      $display("FAIL  %s: no +%s_from_ns and +%s_to_ns give the configured bounds", point, point, point);
      return 1;
    end
    $display("INFO  %s: %0d cycles, %0.3f to %0.3f ns in the run; configured %0.3f to %0.3f ns",
             point, cycles, first, last, from_ns, to_ns);
    if (from_ns > first + 0.001) begin
      $display("FAIL  %s: configured start %0.3f ns is after the point's start %0.3f ns", point, from_ns, first);
      failures++;
    end
    if (to_ns < last - 0.001) begin
      $display("FAIL  %s: configured end %0.3f ns is before the point's end %0.3f ns", point, to_ns, last);
      failures++;
    end
    if ((to_ns - from_ns) > (last - first) + SPARE_CYCLES * period + 0.001) begin
      $display("FAIL  %s: configured window of %0.3f ns holds more than %0d cycles beyond the point's %0.3f ns",
               point, to_ns - from_ns, SPARE_CYCLES, last - first);
      failures++;
    end
    return failures;
  endfunction

  final begin
    int  failures;
    real period;
    realtime stream_first;
    realtime stream_last;
    failures = 0;
    period = 0.0;
    if (edge_time.exists(1) && edge_time.exists(2)) period = edge_time[2] - edge_time[1];

    if (window_beats == 0 || !edge_time.exists(window_first_cycle - 1) || !edge_time.exists(window_last_cycle)) begin
      $display("FAIL  streaming: the run measured no throughput window (%0d beats)", window_beats);
      failures++;
    end else begin
      stream_first = edge_time[window_first_cycle - 1];
      stream_last  = edge_time[window_last_cycle];
      failures += judge("stream", stream_first, stream_last, window_last_cycle - window_first_cycle + 1, period);
    end

    if (config_first < 0.0 || config_last < 0.0) begin
      $display("FAIL  configuration: no register request, or no GAIN write after it (%0d requests)", config_requests);
      failures++;
    end else begin
      $display("INFO  configuration: %0d register requests before the GAIN write, %0d cycles with a record offered",
               config_requests - 1, config_figures);
      if (config_figures != 0) begin
        $display("FAIL  configuration: a record was offered in %0d of its cycles", config_figures);
        failures++;
      end
      failures += judge("config", config_first, config_last, longint'((config_last - config_first) / period), period);
    end

    if (errors > 0) begin
      $display("FAIL  the bench found %0d errors", errors);
      failures++;
    end
    if (failures > 0) begin
      $display("power windows: %0d failures", failures);
      $error("power window check failed");
    end else begin
      $display("power windows: both configured windows frame their operating points");
    end
  end

endmodule

bind pdr_slice_tb power_window_monitor u_power_window_monitor (
  .clk                (clk),
  .cycle              (cycle),
  .window_first_cycle (window_first_cycle),
  .window_last_cycle  (window_last_cycle),
  .window_beats       (window_beats),
  .reg_req            (reg_req),
  .reg_we             (reg_we),
  .reg_addr           (reg_addr),
  .fig_valid          (fig_valid),
  .errors             (errors)
);
