`timescale 1ns / 1ps

module grosseto_tlb_power_tb;

  grosseto_tlb_tb bench ();

  // the simulator opens the activity window, and this top closes it by ending the run at +window_to_ns
  real window_to_ns;

  initial begin
    if (!$value$plusargs("window_to_ns=%f", window_to_ns)) begin
      $display("WINDOW FAIL: no +window_to_ns given");
      $finish;
    end
    #(window_to_ns);

    // past the figure that the bench takes in the same time step
    #(0.05);
    foreach (bench.figures[i]) $display("%s", bench.figures[i]);
    $display("WINDOW END %0.3f ns, %0d bench errors", $realtime, tlb_ref_pkg::errors);
    $finish;
  end

endmodule
