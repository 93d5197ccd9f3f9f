// ============================================================================
// enable_duty.sv  Enable duty of register banks at both operating points
// ============================================================================
//
// One probe per register bank counts the core clock edges at which the bank's
// enable is high, in the configuration and streaming windows that the
// plusargs give (+config_from_ns, +config_to_ns, +stream_from_ns,
// +stream_to_ns). An enable that is unknown at a counted edge is counted as
// high and reported. The units bind their probes in enable_duty_*.sv.

`timescale 1ns / 1ps

module enable_duty_probe #(
  parameter string BANK  = "",
  parameter int    WIDTH = 1,
  parameter string GATE  = "-"
) (
  input logic clk,
  input logic enable
);

  real    config_from;
  real    config_to;
  real    stream_from;
  real    stream_to;
  bit     bounds;
  longint config_edges  = 0;
  longint config_high   = 0;
  longint stream_edges  = 0;
  longint stream_high   = 0;
  longint unknown       = 0;

  initial begin
    bounds = $value$plusargs("config_from_ns=%f", config_from)
           & $value$plusargs("config_to_ns=%f", config_to)
           & $value$plusargs("stream_from_ns=%f", stream_from)
           & $value$plusargs("stream_to_ns=%f", stream_to);
  end

  always @(posedge clk) begin
    if ($realtime > config_from && $realtime <= config_to) begin
      config_edges++;
      if (enable !== 1'b0) config_high++;
      if (enable !== 1'b0 && enable !== 1'b1) unknown++;
    end
    if ($realtime > stream_from && $realtime <= stream_to) begin
      stream_edges++;
      if (enable !== 1'b0) stream_high++;
      if (enable !== 1'b0 && enable !== 1'b1) unknown++;
    end
  end

  final begin
    if (!bounds) begin
      $display("FAIL  %s: no window bounds given", BANK);
      $error("enable duty: no window bounds");
    end else if (config_edges == 0 || stream_edges == 0) begin
      $display("FAIL  %s: %0d configuration and %0d streaming edges counted", BANK, config_edges, stream_edges);
      $error("enable duty: empty window");
    end else begin
      $display("DUTY  %-44s %5d  %6.1f%%  %6.1f%%  %s%s", BANK, WIDTH,
               100.0 * config_high / config_edges, 100.0 * stream_high / stream_edges, GATE,
               unknown > 0 ? $sformatf("  (%0d unknown)", unknown) : "");
    end
  end

endmodule
