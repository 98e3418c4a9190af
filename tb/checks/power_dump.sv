// ----------------------------------------------------------------------------
// power_dump.sv : value dump of one window of the bench
// ----------------------------------------------------------------------------
module power_dump;

  string path;
  real   from_ns;
  real   to_ns;

  // A second top beside pme_tb, so that the bench itself writes no file.
  // Only the nets of the flat netlist are dumped, not the cells' insides,
  // and the run ends with the window because the power tool takes the
  // whole span of the file as the window.
  initial begin
    if (!$value$plusargs("vcd=%s", path) || !$value$plusargs("dump_from_ns=%f", from_ns) ||
        !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("POWER ERROR give +vcd=FILE, +dump_from_ns and +dump_to_ns");
      $finish;
    end
    #(from_ns);
    $dumpfile(path);
    $dumpvars(1, pme_tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("POWER DUMP %0.3f to %0.3f ns into %s", from_ns, to_ns, path);
    $finish;
  end

endmodule
