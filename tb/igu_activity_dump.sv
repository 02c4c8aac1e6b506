// ============================================================================
// igu_activity_dump.sv : value changes of the top's own nets
// ============================================================================
// A second top beside igu_tb. It dumps the nets of igu_tb.dut at depth one,
// so the slices' insides stay out of the file.
module igu_activity_dump;

  string file_name;

  initial begin
    if (!$value$plusargs("activity_vcd=%s", file_name)) begin
      $display("ACTIVITY FAIL: no +activity_vcd=FILE");
      $finish;
    end
    $dumpfile(file_name);
    $dumpvars(1, igu_tb.dut);
  end

endmodule
