`timescale 1ns/1ps

// the bench may not write files, so this top switches the dump on for one window of a run
module power_top;

  arf_tb bench ();

  string dump_file;
  real dump_from_ns;
  real dump_to_ns;
  logic window = 1'b0;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
        $display("POWER FAIL: a dump needs +dump_from_ns and +dump_to_ns");
        $finish;
      end
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, power_top);
      window = 1'b1;

      // the marker's last change dates the end of the window in the dump
      #(dump_to_ns - dump_from_ns);
      window = 1'b0;
      #0.001;
      $dumpflush;
      $display("POWER window %0.3f to %0.3f ns dumped", dump_from_ns, dump_to_ns);
      $finish;
    end
  end

endmodule
