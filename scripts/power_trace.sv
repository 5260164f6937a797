module power_trace;
  string file;
  initial begin
    if ($value$plusargs("power_trace=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, slice_conceal_tb.dut);
    end
  end
endmodule

bind slice_conceal_tb power_trace trace ();
