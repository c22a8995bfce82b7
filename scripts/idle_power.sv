// Activity window around the port testbench

module idle_power_dump;
  timeunit 1ns;
  timeprecision 1ps;

  ll_port_tb bench ();

  string file;
  string phase;
  real settle_ns;
  real length_ns;
  real opened;

  // Dump only the port's own nets. The script copies each net's activity
  // onto the pins on it, which keeps the file small.
  task automatic open_window();
    opened = $realtime;
    $dumpfile(file);
    $dumpvars(1, bench.dut);
    $display("idle_power: window %s open at %0.3f ns", phase, $realtime);
  endtask

  task automatic close_window();
    $dumpflush;
    $display("idle_power: window %s closed at %0.3f ns, %0.3f ns long", phase, $realtime, $realtime - opened);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("vcd=%s", file)) $fatal(1, "idle_power: no +vcd=FILE");
    if (!$value$plusargs("window=%s", phase)) $fatal(1, "idle_power: no +window=l1|workload");
    if (!$value$plusargs("settle_ns=%f", settle_ns)) settle_ns = 0.0;
    if (!$value$plusargs("window_ns=%f", length_ns)) length_ns = 1.0e9;

    case (phase)
      // The L1 stretch runs while the bench holds every lane clock stopped.
      "l1": begin
        wait (bench.lane_run != 0);
        wait (bench.lane_run == 0);
        #(settle_ns);
        open_window();
        fork
          wait (bench.lane_run != 0);
          #(length_ns);
        join_any
        close_window();
      end

      // Full load is the bench's throughput measurement, with both
      // directions at line rate.
      "workload": begin
        wait (bench.link != null);
        wait (bench.link.tx_measure);
        #(settle_ns);
        open_window();
        fork
          wait (!bench.link.tx_measure);
          #(length_ns);
        join_any
        close_window();
      end

      default: $fatal(1, "idle_power: unknown window %s", phase);
    endcase
  end

endmodule
