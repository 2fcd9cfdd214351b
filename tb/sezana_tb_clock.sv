// Bench clock source

module sezana_tb_clock (
  output logic clock
);

  timeunit 1ns;
  timeprecision 1ps;

  real period_ns = 10.0;
  real next_edge_ns = 0.0;
  bit  running = 1'b0;
  int  rising_edges = 0;

  initial clock = 1'b0;

  // Start the clock with its first rising edge after a delay
  task automatic start(input real period, input real delay_ns);
    period_ns = period;
    next_edge_ns = $realtime + delay_ns;
    running = 1'b1;
  endtask

  // Change the period from the next edge on
  task automatic set_period(input real period);
    period_ns = period;
  endtask

  // Stop after the current cycle, leaving the clock low
  task automatic stop();
    running = 1'b0;
  endtask

  // Place every edge at its own absolute time, so that rounding to the time precision never accumulates
  initial begin
    forever begin
      wait (running);
      if (next_edge_ns < $realtime) next_edge_ns = $realtime;
      #(next_edge_ns - $realtime);
      clock = 1'b1;
      rising_edges++;
      next_edge_ns = next_edge_ns + period_ns / 2.0;
      #(next_edge_ns - $realtime);
      clock = 1'b0;
      next_edge_ns = next_edge_ns + period_ns / 2.0;
    end
  end

endmodule
