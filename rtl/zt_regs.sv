// ============================================================================
// zt_regs.sv  AXI4-Lite register block on the control clock
// ============================================================================

module zt_regs (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  input  logic        axi_awvalid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_awready,
  input  logic        axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_wready,
  output logic        axi_bvalid,
  output logic [1:0]  axi_bresp,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_arready,
  output logic        axi_rvalid,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        axi_rready,

  input  logic        core_live,
  input  logic        flush_busy,
  input  logic        flush_toggle_seen,
  input  logic [31:0] active_base,
  input  logic [31:0] count_quads,
  input  logic [31:0] count_rejects,
  input  logic [31:0] count_reorders,
  input  logic [31:0] count_return_drops,
  input  logic [31:0] count_l2_drops,
  input  logic [31:0] count_fills,
  input  logic [31:0] count_writebacks,

  output logic        ctl_in_reset,
  output logic        flush_toggle,
  output logic        clear_toggle,
  output logic        early_enable_set,
  output logic [31:0] program_base
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [31:0] ID_VALUE = 32'h5A54_0100;

  localparam logic [9:0] REG_ID         = 10'h000;
  localparam logic [9:0] REG_CTRL       = 10'h001;
  localparam logic [9:0] REG_BASE_LO    = 10'h002;
  localparam logic [9:0] REG_BASE_HI    = 10'h003;
  localparam logic [9:0] REG_CMD        = 10'h004;
  localparam logic [9:0] REG_STATUS     = 10'h005;
  localparam logic [9:0] REG_ACTIVE_LO  = 10'h006;
  localparam logic [9:0] REG_ACTIVE_HI  = 10'h007;
  localparam logic [9:0] REG_QUADS      = 10'h008;
  localparam logic [9:0] REG_REJECTS    = 10'h009;
  localparam logic [9:0] REG_REORDERS   = 10'h00A;
  localparam logic [9:0] REG_RET_DROPS  = 10'h00B;
  localparam logic [9:0] REG_L2_DROPS   = 10'h00C;
  localparam logic [9:0] REG_FILLS      = 10'h00D;
  localparam logic [9:0] REG_WRITEBACKS = 10'h00E;

  // ==========================================================================
  // Reset and readiness
  // ==========================================================================
  // The control reset is registered once here, and the rest of the block
  // takes it from this register.
  always_ff @(posedge ctl_clk) begin
    ctl_in_reset <= ~ctl_rst_n;
  end

  // The ready outputs are registered on ctl_clk. core_live comes from a
  // register beside the rst_n pin that falls at the core edge which first
  // samples rst_n low, because a control edge may fall on the next core edge.
  // It rises with the hub's own core_live.
  logic accept_open;

  assign accept_open = core_live;

  // ==========================================================================
  // Write channels
  // ==========================================================================
  logic        address_full;
  logic [9:0]  write_index;
  logic        data_full;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        address_take;
  logic        data_take;
  logic        write_now;
  logic        address_full_next;
  logic        data_full_next;

  assign address_take = axi_awvalid & axi_awready;
  assign data_take = axi_wvalid & axi_wready;
  assign write_now = address_full & data_full & ~axi_bvalid;
  assign address_full_next = (address_full & ~write_now) | address_take;
  assign data_full_next = (data_full & ~write_now) | data_take;

  always_ff @(posedge ctl_clk) begin
    if (ctl_in_reset) begin
      address_full <= 1'b0;
      data_full <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      address_full <= address_full_next;
      data_full <= data_full_next;
      axi_awready <= accept_open & ~address_full_next;
      axi_wready <= accept_open & ~data_full_next;
      if (write_now) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (address_take) begin
      write_index <= axi_awaddr[11:2];
    end
    if (data_take) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  assign axi_bresp = 2'b00;

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic        early_enable_reg;
  logic [23:0] base_low;
  logic [7:0]  base_high;

  always_ff @(posedge ctl_clk) begin
    if (ctl_in_reset) begin
      early_enable_reg <= 1'b1;
      base_low <= '0;
      base_high <= '0;
      flush_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else if (write_now) begin
      case (write_index)
        REG_CTRL: begin
          if (write_strobe[0]) begin
            early_enable_reg <= write_data[0];
          end
        end
        REG_BASE_LO: begin
          for (int lane = 1; lane < 4; lane++) begin
            if (write_strobe[lane]) begin
              base_low[8*lane-8 +: 8] <= write_data[8*lane +: 8];
            end
          end
        end
        REG_BASE_HI: begin
          if (write_strobe[0]) begin
            base_high <= write_data[7:0];
          end
        end
        REG_CMD: begin
          flush_toggle <= flush_toggle ^ write_data[0];
          clear_toggle <= clear_toggle ^ write_data[1];
        end
        default: begin
        end
      endcase
    end
  end

  assign early_enable_set = early_enable_reg;
  assign program_base = {base_high, base_low};

  // ==========================================================================
  // Read channel
  // ==========================================================================
  logic        read_take;
  logic        read_valid_next;
  logic [31:0] read_value;
  logic [1:0]  status;

  // A flush command is busy from the write, before the core has taken it.
  assign status = {~core_live, flush_busy | (flush_toggle ^ flush_toggle_seen)};

  always_comb begin
    case (axi_araddr[11:2])
      REG_ID:         read_value = ID_VALUE;
      REG_CTRL:       read_value = {31'd0, early_enable_reg};
      REG_BASE_LO:    read_value = {base_low, 8'd0};
      REG_BASE_HI:    read_value = {24'd0, base_high};
      REG_STATUS:     read_value = {30'd0, status};
      REG_ACTIVE_LO:  read_value = {active_base[23:0], 8'd0};
      REG_ACTIVE_HI:  read_value = {24'd0, active_base[31:24]};
      REG_QUADS:      read_value = count_quads;
      REG_REJECTS:    read_value = count_rejects;
      REG_REORDERS:   read_value = count_reorders;
      REG_RET_DROPS:  read_value = count_return_drops;
      REG_L2_DROPS:   read_value = count_l2_drops;
      REG_FILLS:      read_value = count_fills;
      REG_WRITEBACKS: read_value = count_writebacks;
      default:        read_value = 32'd0;
    endcase
  end

  assign read_take = axi_arvalid & axi_arready;
  assign read_valid_next = (axi_rvalid & ~axi_rready) | read_take;

  always_ff @(posedge ctl_clk) begin
    if (ctl_in_reset) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      axi_arready <= accept_open & ~read_valid_next;
      axi_rvalid <= read_valid_next;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_in_reset) begin
      axi_rdata <= '0;
    end else if (read_take) begin
      axi_rdata <= read_value;
    end
  end

  assign axi_rresp = 2'b00;

endmodule
