module maxixe_tnr_power;

  string activity_file;

  maxixe_tnr_tb bench ();

  // the build's --trace-saif makes this a SAIF file, whatever its name
  initial begin
    if (!$value$plusargs("activity=%s", activity_file))
      activity_file = "activity.saif";
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

endmodule
