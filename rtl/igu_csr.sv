// ============================================================================
// igu_csr.sv : AXI4-Lite descriptor and status registers
// ============================================================================
module igu_csr
  import igu_pkg::*;
(
  input  logic                           reg_clk,
  input  logic                           csr_rst_n,
  input  logic                           scan_mode,
  input  logic                           scan_en,

  input  logic                           csr_awvalid,
  output logic                           csr_awready,
  input  logic [11:0]                    csr_awaddr,
  input  logic                           csr_wvalid,
  output logic                           csr_wready,
  input  logic [31:0]                    csr_wdata,
  input  logic [3:0]                     csr_wstrb,
  output logic                           csr_bvalid,
  input  logic                           csr_bready,
  output logic [1:0]                     csr_bresp,
  input  logic                           csr_arvalid,
  output logic                           csr_arready,
  input  logic [11:0]                    csr_araddr,
  output logic                           csr_rvalid,
  input  logic                           csr_rready,
  output logic [31:0]                    csr_rdata,
  output logic [1:0]                     csr_rresp,

  output logic [NUM_SLICES*35-1:0]       cfg_idx_base,
  output logic [NUM_SLICES*32-1:0]       cfg_idx_count,
  output logic [NUM_SLICES*37-1:0]       cfg_elem_base,
  output logic [NUM_SLICES*3-1:0]        cfg_elem_shift,
  output logic [NUM_SLICES-1:0]          start_pulse,

  input  logic [NUM_SLICES-1:0]          stat_busy,
  input  logic [NUM_SLICES-1:0]          stat_done,
  input  logic [NUM_SLICES-1:0]          stat_error,
  input  logic                           core_ready,
  input  logic                           mbist_running
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [1:0]  RESP_DECERR = 2'b11;
  localparam logic [31:0] ID_VALUE    = 32'h4947_5501;

  localparam logic [2:0]  REG_IDX_BASE_LO  = 3'd0;
  localparam logic [2:0]  REG_IDX_BASE_HI  = 3'd1;
  localparam logic [2:0]  REG_IDX_COUNT    = 3'd2;
  localparam logic [2:0]  REG_ELEM_BASE_LO = 3'd3;
  localparam logic [2:0]  REG_ELEM_BASE_HI = 3'd4;
  localparam logic [2:0]  REG_ELEM_SHIFT   = 3'd5;
  localparam logic [2:0]  REG_CONTROL      = 3'd6;
  localparam logic [2:0]  REG_STATUS       = 3'd7;

  // --------------------------------------------------------------------------
  // Reset synchronizer
  // --------------------------------------------------------------------------
  logic reset_n;

  igu_rst_sync u_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (csr_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reset_n)
  );

  // --------------------------------------------------------------------------
  // Descriptor storage
  // --------------------------------------------------------------------------
  // Bits held by each of the six descriptor registers
  localparam logic [31:0] FIELD_MASK [6] = '{
    32'hFFFF_FFE0,
    32'h0000_00FF,
    32'hFFFF_FFFF,
    32'hFFFF_FFF8,
    32'h0000_00FF,
    32'h0000_0007
  };

  wire  [31:0]           field_q [NUM_SLICES][6];
  logic [NUM_SLICES-1:0] start_q;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------
  logic        awready_q;
  logic        decide_q;
  logic        start_asked_q;
  logic [1:0]  field_resp_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic [11:2] waddr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;

  logic        write_fire;
  logic        write_take;
  logic        write_slice_hit;
  logic        write_common_hit;
  logic [2:0]  write_slice;
  logic [2:0]  write_reg;
  logic [31:0] write_word;
  logic        start_request;
  logic [1:0]  write_resp;
  logic        start_write;
  logic        start_refused;
  logic [NUM_SLICES-1:0] busy_view;
  logic [NUM_SLICES-1:0] start_now;
  logic [NUM_SLICES-1:0] field_write;

  // Byte lanes within a word are not decoded.
  logic unused_byte_address;

  assign unused_byte_address = ^{csr_awaddr[1:0], csr_araddr[1:0]};

  assign write_fire = awready_q & csr_awvalid & csr_wvalid;
  assign write_take = ~awready_q & ~decide_q & ~bvalid_q & csr_awvalid & csr_wvalid;

  // Fields are written at the transfer and the response follows one cycle
  // later. A START is decided in that later cycle, which gives the core
  // domain's status two more core cycles to show the end of a core reset.
  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      awready_q      <= 1'b0;
      decide_q       <= 1'b0;
      start_asked_q  <= 1'b0;
      field_resp_q   <= RESP_OKAY;
      bvalid_q       <= 1'b0;
      bresp_q        <= RESP_OKAY;
    end else begin
      if (write_fire) begin
        awready_q <= 1'b0;
      end else if (write_take) begin
        awready_q <= 1'b1;
      end
      decide_q <= write_fire;
      if (write_fire) begin
        start_asked_q <= start_write;
        field_resp_q  <= write_resp;
      end
      if (decide_q) begin
        bvalid_q <= 1'b1;
        bresp_q  <= start_asked_q && start_refused ? RESP_SLVERR : field_resp_q;
      end else if (csr_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // The payload is held from the cycle both valids are seen, since AXI keeps
  // it stable until the transfer one cycle later.
  logic write_clk;

  igu_clk_gate u_write_gate (
    .clk         (reg_clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    waddr_q <= csr_awaddr[11:2];
    wdata_q <= csr_wdata;
    wstrb_q <= csr_wstrb;
  end

  // Write decode
  assign write_slice_hit  = (waddr_q[11:8] == 4'h0);
  assign write_common_hit = (waddr_q[11:3] == 9'h020);
  assign write_slice      = waddr_q[7:5];
  assign write_reg        = waddr_q[4:2];
  assign start_request    = wstrb_q[0] & wdata_q[0];

  assign busy_view = stat_busy | start_q;

  always_comb begin
    write_resp  = RESP_DECERR;
    start_write = 1'b0;
    field_write = '0;
    if (write_slice_hit) begin
      if (write_reg == REG_STATUS) begin
        write_resp = RESP_SLVERR;
      end else if (write_reg == REG_CONTROL) begin
        write_resp  = RESP_OKAY;
        start_write = start_request;
      end else if (busy_view[write_slice]) begin
        write_resp = RESP_SLVERR;
      end else begin
        write_resp = RESP_OKAY;
        field_write[write_slice] = write_fire;
      end
    end else if (write_common_hit) begin
      write_resp = RESP_SLVERR;
    end
  end

  // Start decision, from the payload still held
  assign start_refused = busy_view[write_slice] | ~core_ready | mbist_running;

  always_comb begin
    start_now = '0;
    start_now[write_slice] = decide_q & start_asked_q & ~start_refused;
  end

  // Start pulse, one register cycle
  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      start_q <= '0;
    end else begin
      start_q <= start_now;
    end
  end

  // Field update, one clock gate a byte lane
  // The gates also open in reset, when the shared write word is zero, so the
  // strobes need no merge with the old value.
  assign write_word = wdata_q & {32{reset_n}};

  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_slice
    for (genvar r = 0; r < 6; r++) begin : gen_field
      for (genvar l = 0; l < 4; l++) begin : gen_lane
        if (FIELD_MASK[r][8*l +: 8] != 8'h00) begin : gen_used
          logic lane_clk;

          igu_clk_gate u_gate (
            .clk         (reg_clk),
            .enable      (~reset_n | (field_write[s] & (write_reg == 3'(r)) & wstrb_q[l])),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
          );

          for (genvar i = 0; i < 8; i++) begin : gen_bit
            if (FIELD_MASK[r][8*l + i]) begin : gen_held
              logic bit_q;

              always_ff @(posedge lane_clk) begin
                bit_q <= write_word[8*l + i];
              end

              assign field_q[s][r][8*l + i] = bit_q;
            end else begin : gen_zero
              assign field_q[s][r][8*l + i] = 1'b0;
            end
          end
        end else begin : gen_unused
          assign field_q[s][r][8*l +: 8] = 8'h00;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  logic        arready_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [11:2] raddr_q;

  logic        read_fire;
  logic        read_take;
  logic [2:0]  read_slice;
  logic [2:0]  read_reg;
  logic [31:0] read_value;
  logic [1:0]  read_resp;
  logic [NUM_SLICES-1:0] busy_status;
  logic [NUM_SLICES-1:0] done_status;
  logic [NUM_SLICES-1:0] error_status;

  assign read_fire = arready_q & csr_arvalid;
  assign read_take = ~arready_q & ~rvalid_q & csr_arvalid;

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      rresp_q   <= RESP_OKAY;
      rdata_q   <= '0;
    end else begin
      if (read_fire) begin
        arready_q <= 1'b0;
      end else if (read_take) begin
        arready_q <= 1'b1;
      end
      if (read_fire) begin
        rvalid_q <= 1'b1;
        rresp_q  <= read_resp;
        rdata_q  <= read_value;
      end else if (csr_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  logic read_clk;

  igu_clk_gate u_read_gate (
    .clk         (reg_clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    raddr_q <= csr_araddr[11:2];
  end

  // Status from the core domain, 0 while it is in reset
  assign busy_status  = busy_view & {NUM_SLICES{core_ready}};
  assign done_status  = stat_done & {NUM_SLICES{core_ready}};
  assign error_status = stat_error & {NUM_SLICES{core_ready}};

  // Read decode
  assign read_slice = raddr_q[7:5];
  assign read_reg   = raddr_q[4:2];

  always_comb begin
    read_value = '0;
    read_resp  = RESP_DECERR;
    if (raddr_q[11:8] == 4'h0) begin
      read_resp = RESP_OKAY;
      case (read_reg)
        REG_CONTROL: read_value = '0;
        REG_STATUS:  read_value = {29'b0, error_status[read_slice], done_status[read_slice], busy_status[read_slice]};
        default:     read_value = field_q[read_slice][read_reg];
      endcase
    end else if (raddr_q[11:3] == 9'h020) begin
      read_resp = RESP_OKAY;
      if (raddr_q[2]) begin
        read_value = {24'b0, busy_status};
      end else begin
        read_value = ID_VALUE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // Valid and ready fall with the reset input itself, before any clock edge.
  assign csr_awready = awready_q & reset_n;
  assign csr_wready  = awready_q & reset_n;
  assign csr_bvalid  = bvalid_q & reset_n;
  assign csr_bresp   = bresp_q;
  assign csr_arready = arready_q & reset_n;
  assign csr_rvalid  = rvalid_q & reset_n;
  assign csr_rdata   = rdata_q;
  assign csr_rresp   = rresp_q;

  assign start_pulse = start_q;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      cfg_idx_base[s*35 +: 35]  = {field_q[s][REG_IDX_BASE_HI][7:0], field_q[s][REG_IDX_BASE_LO][31:5]};
      cfg_idx_count[s*32 +: 32] = field_q[s][REG_IDX_COUNT];
      cfg_elem_base[s*37 +: 37] = {field_q[s][REG_ELEM_BASE_HI][7:0], field_q[s][REG_ELEM_BASE_LO][31:3]};
      cfg_elem_shift[s*3 +: 3]  = field_q[s][REG_ELEM_SHIFT][2:0];
    end
  end

endmodule
