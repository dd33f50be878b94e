// VCD dump for the register activity count

module activity_dump;

  string path;

  // The trace configuration of the build keeps the dump to the registers and
  // their clocks, whatever $dumpvars asks for.
  initial begin
    if (!$value$plusargs("activity_vcd=%s", path))
      $fatal(1, "activity_dump: no +activity_vcd=FILE");
    $dumpfile(path);
    $dumpvars(0);
  end

endmodule

bind tahoua_rpe activity_dump u_activity_dump ();
