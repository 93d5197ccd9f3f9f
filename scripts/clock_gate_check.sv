// ============================================================================
// clock_gate_check.sv  Gated clock pulses against enables and idle windows
// ============================================================================

`timescale 1ns / 1ps

package clock_gate_check_pkg;

  // The last credit that the bench returns reaches credit_q one edge later,
  // and the credit count takes it on the read clock at the edge after that.
  // Those two edges of an idle window are not judged.
  localparam int IDLE_ALLOWANCE = 2;

  // Fewer judged idle edges than this leave the idle rule unchecked
  localparam int IDLE_MINIMUM = 32;

  // Failing pulses listed per gate
  localparam int SHOWN = 3;

  typedef struct {
    string name;
    int    edges;
    int    pulses;
    int    enable_low;
    int    idle;
  } gate_t;

  gate_t gates[$];

  // Set by the monitor from the bench's own state
  bit armed     = 1'b0;
  bit func_mode = 1'b0;
  int idle_run  = 0;

  function automatic bit judged();
    return armed && func_mode;
  endfunction

  function automatic bit in_idle_window();
    return idle_run > IDLE_ALLOWANCE;
  endfunction

  // pdr_slice_tb.dut.u_raster.g_lane[0].u_gate.u_icg.u_gate.u_checker gives
  // u_raster.g_lane[0].u_gate.u_icg, the same in the RTL and in a netlist
  function automatic string gate_name(string path);
    int first;
    int last;
    int dots;
    first = 0;
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == ".dut.") begin
        first = i + 5;
        break;
      end
    end
    last = path.len() - 1;
    dots = 0;
    for (int i = path.len() - 1; i > first; i--) begin
      if (path[i] == ".") begin
        dots++;
        if (dots == 2) begin
          last = i - 1;
          break;
        end
      end
    end
    return path.substr(first, last);
  endfunction

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic int add_gate(string path);
    gate_t gate;
    gate.name       = gate_name(path);
    gate.edges      = 0;
    gate.pulses     = 0;
    gate.enable_low = 0;
    gate.idle       = 0;
    gates.push_back(gate);
    return gates.size() - 1;
  endfunction

endpackage

// ============================================================================
// One checker per clock gate
// ============================================================================

module clock_gate_checker (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  import clock_gate_check_pkg::*;

  int   index;
  logic enable_held;
  logic test_held;

  initial index = add_gate($sformatf("%m"));

  // Same transparent-low latch as the cell, so that the values judged are the
  // ones that opened or closed the gate for this edge
  always @(clk or enable or test_enable) begin
    if (!clk) begin
      enable_held = enable;
      test_held   = test_enable;
    end
  end

  always @(posedge clk) begin
    if (judged()) begin
      gates[index].edges++;
    end
  end

  // A rise to or from X counts as a pulse, and its enable is then not high
  always @(posedge gated_clk) begin
    if (judged()) begin
      gates[index].pulses++;
      if (enable_held !== 1'b1 || test_held !== 1'b0) begin
        gates[index].enable_low++;
        if (gates[index].enable_low <= SHOWN) begin
          $display("FAIL  %s pulsed at %0.1f ns with enable %b and test enable %b",
                   gates[index].name, $realtime, enable_held, test_held);
        end
      end
      if (in_idle_window()) begin
        gates[index].idle++;
        if (gates[index].idle <= SHOWN) begin
          $display("FAIL  %s pulsed at %0.1f ns, %0d cycles into an idle window",
                   gates[index].name, $realtime, idle_run);
        end
      end
    end
  end

endmodule

// ============================================================================
// Bench monitor and verdict
// ============================================================================

module clock_gate_monitor (
  input logic clk,
  input bit   bench_armed,
  input bit   bench_func_mode,
  input bit   drained,
  input bit   offered,
  input bit   resetting,
  input bit   register_busy,
  input logic link_valid,
  input int   errors
);

  import clock_gate_check_pkg::*;

  bit stream_seen  = 1'b0;
  int idle_judged  = 0;
  int idle_windows = 0;

  always @(posedge clk) begin
    if (judged() && in_idle_window()) begin
      idle_judged++;
      if (idle_run == IDLE_ALLOWANCE + 1) begin
        idle_windows++;
      end
    end
  end

  // An idle window opens once the bench holds no beat and has returned every
  // credit after a tile stream, and closes when a record is offered, a
  // register request starts or a reset begins. The bench decides its pins at
  // the rising edge, so its state is stable here.
  always @(negedge clk) begin
    armed     = bench_armed;
    func_mode = bench_func_mode;
    if (resetting) begin
      stream_seen = 1'b0;
    end else if (link_valid === 1'b1) begin
      stream_seen = 1'b1;
    end
    if (stream_seen && drained && !offered && !resetting && !register_busy) begin
      idle_run++;
    end else begin
      idle_run = 0;
    end
  end

  final begin
    int expected;
    int failures;
    failures = 0;

    gates.sort() with (item.name);
    $display("      %s %8s %8s %10s %6s", padded("gate", 36), "edges", "pulses", "enable low", "idle");
    foreach (gates[i]) begin
      $display("      %s %8d %8d %10d %6d", padded(gates[i].name, 36), gates[i].edges, gates[i].pulses,
               gates[i].enable_low, gates[i].idle);
    end
    $display("      %0d idle windows, %0d edges judged in them", idle_windows, idle_judged);

    if (!$value$plusargs("gates=%d", expected)) begin
      $display("FAIL  no +gates=N names the number of clock gates");
      failures++;
    end else if (gates.size() != expected) begin
      $display("FAIL  %0d clock gates found, %0d expected", gates.size(), expected);
      failures++;
    end
    foreach (gates[i]) begin
      if (gates[i].pulses == 0) begin
        $display("FAIL  %s never pulsed", gates[i].name);
        failures++;
      end
      if (gates[i].enable_low > 0) begin
        $display("FAIL  %s pulses with its enable low (%0d times)", gates[i].name, gates[i].enable_low);
        failures++;
      end
      if (gates[i].idle > 0) begin
        $display("FAIL  %s pulses in an idle window (%0d times)", gates[i].name, gates[i].idle);
        failures++;
      end
    end
    if (idle_judged < IDLE_MINIMUM) begin
      $display("FAIL  only %0d edges judged in idle windows, %0d needed", idle_judged, IDLE_MINIMUM);
      failures++;
    end
    if (errors > 0) begin
      $display("FAIL  the bench found %0d errors", errors);
      failures++;
    end

    if (failures > 0) begin
      $display("gate check: %0d failures", failures);
      $error("gate check failed");
    end else begin
      $display("gate check: %0d gates pulse only with their enable high, and none in %0d idle edges",
               gates.size(), idle_judged);
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

// check_clock_gate stands behind every drive strength of the kit's clock gate,
// in the RTL and in a netlist alike
bind check_clock_gate clock_gate_checker u_checker (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

// Gates are judged once both resets have acted. The bench releases the core
// reset before the register-port reset has cleared the request level, which
// leaves the enable of the register block's gate unknown for a few cycles.
bind pdr_slice_tb clock_gate_monitor u_clock_gate_monitor (
  .clk             (clk),
  .bench_armed     (clk_armed && reg_armed),
  .bench_func_mode (test_mode === 1'b0 && scan_en === 1'b0),
  .drained         (fig_queue.size() == 0 && building == null && expected.size() == 0 && rx_count == 0),
  .offered         (drive_fig_valid === 1'b1),
  .resetting       (drive_rst_n !== 1'b1 || core_reset_left != 0 || reg_rst_n !== 1'b1),
  .register_busy   (reg_req !== 1'b0 || reg_ack !== 1'b0),
  .link_valid      (link_valid),
  .errors          (errors)
);
