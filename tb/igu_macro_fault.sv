// ============================================================================
// igu_macro_fault.sv : register-file macro with an optional stuck-at bit
// ============================================================================
// Stands in for the macro model in the netlist BIST check. The model itself
// is compiled under the name fakeregfile_128x64_core. One read-data bit of the
// macro named by +macro_fault=M (M = 3s + k) is held at +macro_fault_value
// (default 0); +macro_fault_bit selects the bit (default 17).
module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  wire [63:0] core_data;
  bit         stuck = 0;
  int         stuck_bit = 17;
  bit         stuck_value = 0;
  int         macro_index = -1;

  fakeregfile_128x64_core u_core (
    .rclk      (rclk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (core_data),
    .wclk      (wclk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

  // ==========================================================================
  // Macro number from the instance path
  // ==========================================================================

  function automatic int find(input string text, input string key);
    for (int k = 0; k + key.len() <= text.len(); k++)
      if (text.substr(k, k + key.len() - 1) == key)
        return k;
    return -1;
  endfunction

  initial begin
    string path;
    int    slice_at;
    int    kind;
    int    wanted;
    int    value;
    path = $sformatf("%m");
    slice_at = find(path, "u_slice_");
    kind = find(path, "collar_idx") >= 0  ? 0 :
           find(path, "collar_even") >= 0 ? 1 :
           find(path, "collar_odd") >= 0  ? 2 : -1;
    if (slice_at >= 0 && kind >= 0)
      macro_index = 3 * (path.getc(slice_at + 8) - "0") + kind;
    if ($value$plusargs("macro_fault=%d", wanted) && wanted == macro_index && macro_index >= 0) begin
      void'($value$plusargs("macro_fault_bit=%d", stuck_bit));
      if ($value$plusargs("macro_fault_value=%d", value))
        stuck_value = value[0];
      stuck = 1;
      $display("FAULT macro %0d read data bit %0d stuck at %0d in %s", macro_index, stuck_bit, stuck_value, path);
    end
  end

  assign rdata_out = stuck ? (core_data & ~(64'd1 << stuck_bit)) | (64'(stuck_value) << stuck_bit) : core_data;

endmodule
