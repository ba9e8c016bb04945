// -----------------------------------------------------------------------------
// write_gate_monitor.sv : transmit write clock edges that write nothing
// -----------------------------------------------------------------------------

// =============================================================================
// Counts
// =============================================================================
package write_gate_count;

  localparam int MACROS = 48;

  localparam int CAUSE_NONE    = 0;
  localparam int CAUSE_DELETED = 1;
  localparam int CAUSE_CLEARED = 2;
  localparam int CAUSE_FULL    = 3;

  // Why the coming write edge of each transmit macro writes nothing
  int     cause [MACROS];

  // Transmit write edges, with a write, without one by cause, and with the
  // enable still unknown from the start
  longint edges;
  longint written;
  longint unwritten [4];
  longint unknown;

  // Trials judged at an edge of the clock, by expected outcome (0 discarded,
  // 1 written), and their macro's write edges by enable
  int     trial_judged [2];
  int     trial_edges [2][2];
  int     deletion_judged [2];
  int     deletion_edges [2][2];

endpackage

// =============================================================================
// Cause, bound into tx_fifo
// =============================================================================
// Sampled at the falling edge, when the flops that form the write are
// settled for the coming rising edge.
module write_cause_monitor (
  input logic       clk,
  input logic       write_valid,
  input logic [1:0] write_port,
  input logic       write,
  input logic       delete,
  input logic [3:0] port_clear,
  input logic [3:0] full
);

  int index;

  initial index = macro_probe::index_of($sformatf("%m"));

  always @(negedge clk) begin
    if (index >= 0) begin
      if (!write_valid || write)      write_gate_count::cause[index] = write_gate_count::CAUSE_NONE;
      else if (delete)                write_gate_count::cause[index] = write_gate_count::CAUSE_DELETED;
      else if (port_clear[write_port]) write_gate_count::cause[index] = write_gate_count::CAUSE_CLEARED;
      else if (full[write_port])      write_gate_count::cause[index] = write_gate_count::CAUSE_FULL;
      else                            write_gate_count::cause[index] = write_gate_count::CAUSE_NONE;
    end
  end

endmodule

// =============================================================================
// Write edges, bound into fifo_ram
// =============================================================================
// The testbench's cycle count and trial state change at the falling edge of
// clk alone, so they are settled at a write edge.
module write_edge_monitor (
  input logic write_clock,
  input logic write_enable
);

  int index;

  initial index = macro_probe::index_of($sformatf("%m"));

  always @(posedge write_clock) begin
    int  part;
    int  lane;
    int  port;
    bit  expected;
    if (index >= 0 && index % 8 < 4) begin
      part = index / 8;
      lane = index % 8;
      write_gate_count::edges++;
      if ($isunknown(write_enable)) write_gate_count::unknown++;
      else if (write_enable) write_gate_count::written++;
      else write_gate_count::unwritten[write_gate_count::cause[index]]++;

      // Configuration trial of this lane, judged at this edge
      if (pcs_top_tb.trial_at[part] >= 0 && pcs_top_tb.trial_lane[part] % 4 == lane
          && pcs_top_tb.cycle == pcs_top_tb.trial_at[part] + 4) begin
        expected = pcs_top_tb.trial_written[part];
        write_gate_count::trial_edges[expected][write_enable]++;
      end

      // Deletion trial of a port of this lane, judged at this edge
      port = pcs_top_tb.deletion_port[part];
      if (pcs_top_tb.deletion_state[part] == pcs_top_tb.DELETION_SEND && port >= 0 && (port / 4) % 4 == lane
          && pcs_top_tb.cycle == pcs_top_tb.deletion_start[part] + 28) begin
        expected = (pcs_top_tb.deletion_terminate[part] >= 4);
        write_gate_count::deletion_edges[expected][write_enable]++;
      end
    end
  end

endmodule

// =============================================================================
// Judged trials and the report, bound into the testbench
// =============================================================================
module write_gate_report;

  always @(posedge pcs_top_tb.clk) begin
    for (int part = 0; part < pcs_top_tb.PARTS; part++) begin
      if (pcs_top_tb.trial_at[part] >= 0 && pcs_top_tb.cycle == pcs_top_tb.trial_at[part] + 4) begin
        write_gate_count::trial_judged[pcs_top_tb.trial_written[part]]++;
      end
      if (pcs_top_tb.deletion_state[part] == pcs_top_tb.DELETION_SEND
          && pcs_top_tb.cycle == pcs_top_tb.deletion_start[part] + 28) begin
        write_gate_count::deletion_judged[pcs_top_tb.deletion_terminate[part] >= 4]++;
      end
    end
  end

  final begin
    $display("write gates: %0d transmit write edges, %0d with a write, %0d with the enable unknown, %0d without (%0d deleted, %0d port clear, %0d full, %0d other)",
             write_gate_count::edges, write_gate_count::written, write_gate_count::unknown,
             write_gate_count::edges - write_gate_count::written - write_gate_count::unknown,
             write_gate_count::unwritten[write_gate_count::CAUSE_DELETED],
             write_gate_count::unwritten[write_gate_count::CAUSE_CLEARED],
             write_gate_count::unwritten[write_gate_count::CAUSE_FULL],
             write_gate_count::unwritten[write_gate_count::CAUSE_NONE]);
    $display("write gates: configuration trials, %0d discarded words judged, %0d of them on an edge without a write, %0d with one",
             write_gate_count::trial_judged[0], write_gate_count::trial_edges[0][0], write_gate_count::trial_edges[0][1]);
    $display("write gates: configuration trials, %0d written words judged, %0d of them on an edge without a write, %0d with one",
             write_gate_count::trial_judged[1], write_gate_count::trial_edges[1][0], write_gate_count::trial_edges[1][1]);
    $display("write gates: deletion trials, %0d deleted idles judged, %0d of them on an edge without a write, %0d with one",
             write_gate_count::deletion_judged[0], write_gate_count::deletion_edges[0][0], write_gate_count::deletion_edges[0][1]);
    $display("write gates: deletion trials, %0d written idles judged, %0d of them on an edge without a write, %0d with one",
             write_gate_count::deletion_judged[1], write_gate_count::deletion_edges[1][0], write_gate_count::deletion_edges[1][1]);
  end

endmodule

// =============================================================================
// Binds
// =============================================================================
bind tx_fifo write_cause_monitor u_write_cause_monitor (
  .clk         (clk),
  .write_valid (write_valid),
  .write_port  (write_port),
  .write       (write),
  .delete      (delete),
  .port_clear  (port_clear),
  .full        (full)
);

bind fifo_ram write_edge_monitor u_write_edge_monitor (
  .write_clock  (write_clock),
  .write_enable (write_enable)
);

bind pcs_top_tb write_gate_report u_write_gate_report ();
