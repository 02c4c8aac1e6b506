// ============================================================================
// fakeregfile_128x64.v : behavioural model of the 128x64 1R1W macro
// ============================================================================
// The kit ships a model of this macro with other pin names, so this one follows
// the LEF and Liberty pins. A read returns the old word when it meets a write to
// the same address in one cycle.
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  reg [63:0] stuck_mask;
  reg [63:0] stuck_data;

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= (mem[raddr_in] & ~stuck_mask) | stuck_data;
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // ==========================================================================
  // Planted fault
  // ==========================================================================
  // BIST tests plant a stuck read-data bit here, because a testbench may not
  // reach inside the design. +macro_fault=M,... lists the faulty macros, each
  // M = 3s + k found by the instance path. +macro_fault_bit and
  // +macro_fault_value give the bit (17) and its value (0), and
  // +macro_fault_cycles=N lifts the fault at the Nth rising edge of rclk.
  // Without +macro_fault the mask stays 0.

  function automatic integer find(input string text, input string key);
    for (int k = 0; k + key.len() <= text.len(); k++)
      if (text.substr(k, k + key.len() - 1) == key)
        return k;
    return -1;
  endfunction

  function automatic bit listed(input string text, input integer number);
    integer value;
    bit     digits;
    value = 0;
    digits = 0;
    for (int k = 0; k <= text.len(); k++) begin
      if (k < text.len() && text.getc(k) >= "0" && text.getc(k) <= "9") begin
        value = 10 * value + (text.getc(k) - "0");
        digits = 1;
      end else begin
        if (digits && value == number)
          return 1;
        value = 0;
        digits = 0;
      end
    end
    return 0;
  endfunction

  // Kept outside the initial block, so that %m names the macro instance alone
  string  path;
  string  wanted;
  integer slice_at;
  integer kind;
  integer macro_index;
  integer bit_index;
  integer value;
  integer cycles;

  initial begin
    stuck_mask = 64'd0;
    stuck_data = 64'd0;
    if ($value$plusargs("macro_fault=%s", wanted)) begin
      path = $sformatf("%m");
      slice_at = find(path, "u_slice_");
      kind = find(path, "collar_idx") >= 0  ? 0 :
             find(path, "collar_even") >= 0 ? 1 :
             find(path, "collar_odd") >= 0  ? 2 : -1;
      macro_index = -1;
      if (slice_at >= 0 && kind >= 0)
        macro_index = 3 * (path.getc(slice_at + 8) - "0") + kind;

      if (macro_index >= 0 && listed(wanted, macro_index)) begin
        bit_index = 17;
        value = 0;
        void'($value$plusargs("macro_fault_bit=%d", bit_index));
        void'($value$plusargs("macro_fault_value=%d", value));
        stuck_mask = 64'd1 << bit_index;
        stuck_data = 64'(value[0]) << bit_index;
        $display("FAULT macro %0d read data bit %0d stuck at %0d in %s", macro_index, bit_index, value[0], path);

        // Lifted after N read clocks
        if ($value$plusargs("macro_fault_cycles=%d", cycles)) begin
          repeat (cycles)
            @(posedge rclk);
          stuck_mask = 64'd0;
          stuck_data = 64'd0;
          $display("FAULT macro %0d lifted after %0d read clock cycles", macro_index, cycles);
        end
      end
    end
  end

endmodule
