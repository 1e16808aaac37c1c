// Pin-side I/O cells of the shell
// The five cell wrappers share one file, so -y lookup by module name does not apply here.
/* verilator lint_off DECLFILENAME */

`default_nettype none

// Hit lane input: LVDS pad, dynamic delay and 1:4 gearing
// sample[0] is the oldest bit of the four, sample[3] the newest.

module lane_io (
  input  wire        pad,
  input  wire        eclk,
  input  wire        sclk,
  input  wire        gear_reset,

  input  wire        delay_loadn,
  input  wire        delay_move,
  input  wire        delay_direction,
  output logic       delay_cflag,

  output logic [3:0] sample
);

  logic delayed;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
    .A(pad), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(delayed), .CFLAG(delay_cflag)
  );

  IDDRX2F gearing (
    .D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(gear_reset), .ALIGNWD(1'b0),
    .Q0(sample[0]), .Q1(sample[1]), .Q2(sample[2]), .Q3(sample[3])
  );

endmodule


// Timing-link data input, dynamic delay and 1:2 gearing
// bits[0] is sampled on the rising edge and is the older bit.

module tlink_io #(
  parameter int DELAY_RESET = 34
) (
  input  wire        pad,
  input  wire        clk_exp,

  input  wire        delay_loadn,
  input  wire        delay_move,
  input  wire        delay_direction,

  output logic [1:0] bits
);

  logic delayed;

  // CFLAG stays open, because the receiver counts the taps itself
  /* verilator lint_off PINCONNECTEMPTY */
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_RESET)) delay (
    .A(pad), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(delayed), .CFLAG()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  IDDRX1F gearing (.D(delayed), .SCLK(clk_exp), .RST(1'b0), .Q0(bits[0]), .Q1(bits[1]));

endmodule


// Output lanes: four data pairs and a forwarded clock, 4:1 gearing
// data[lane][0] leaves first. The forwarded clock sends 1010 through the same cell type.

module out_io (
  input  wire             eclk,
  input  wire             sclk,
  input  wire             gear_reset,
  input  wire [3:0][3:0]  data,
  output logic [3:0]      data_pad,
  output logic            clock_pad
);

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    ODDRX2F gearing (
      .SCLK(sclk), .ECLK(eclk), .RST(gear_reset),
      .D0(data[lane][0]), .D1(data[lane][1]), .D2(data[lane][2]), .D3(data[lane][3]),
      .Q(data_pad[lane])
    );
  end

  ODDRX2F clock_gearing (
    .SCLK(sclk), .ECLK(eclk), .RST(gear_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .Q(clock_pad)
  );

endmodule


// RGMII, MDIO and PHY control pins
// The PHY adds the 2 ns delay to txc, so txc leaves edge-aligned with the data.
// rgmii_rxc has no clock-capable pin in bank 4 and reaches the primary network
// through fabric routing, so the receive data is delayed to match. The PHY's
// own receive delay must be off (see the pin plan for the budget).

module rgmii_io #(
  parameter int RX_DELAY = 40
) (
  input  wire        clk_eth,
  input  wire  [7:0] tx_data,
  input  wire        tx_enable,
  input  wire        tx_error,

  output logic       clk_eth_rx,
  output logic [7:0] rx_data,
  output logic       rx_valid,
  output logic       rx_error,

  input  wire        mdc_out,
  input  wire        mdio_out,
  input  wire        mdio_enable,
  output logic       mdio_in,
  input  wire        phy_reset,
  output logic       phy_interrupt,

  output logic       txc_pad,
  output logic       tx_ctl_pad,
  output logic [3:0] txd_pad,
  input  wire        rxc_pad,
  input  wire        rx_ctl_pad,
  input  wire  [3:0] rxd_pad,
  output logic       mdc_pad,
  inout  wire        mdio_pad,
  output logic       phy_rst_n_pad,
  input  wire        phy_int_n_pad
);

  logic [4:0] rx_pins;
  logic [4:0] rx_delayed;
  logic       rx_ctl_rise, rx_ctl_fall;

  // Transmit, low nibble on the rising edge
  ODDRX1F txc_gearing (.SCLK(clk_eth), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc_pad));
  ODDRX1F tx_ctl_gearing (
    .SCLK(clk_eth), .RST(1'b0), .D0(tx_enable), .D1(tx_enable ^ tx_error), .Q(tx_ctl_pad)
  );
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_txd
    ODDRX1F gearing (
      .SCLK(clk_eth), .RST(1'b0), .D0(tx_data[bit_index]), .D1(tx_data[bit_index + 4]),
      .Q(txd_pad[bit_index])
    );
  end

  // Receive
  assign clk_eth_rx = rxc_pad;

  // 40 taps of 25 ps offset the fabric and global insertion delay of rgmii_rxc
  assign rx_pins = {rx_ctl_pad, rxd_pad};
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : gen_rx
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY)) delay (
      .A(rx_pins[bit_index]), .Z(rx_delayed[bit_index])
    );
  end
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_rxd
    IDDRX1F gearing (
      .D(rx_delayed[bit_index]), .SCLK(clk_eth_rx), .RST(1'b0),
      .Q0(rx_data[bit_index]), .Q1(rx_data[bit_index + 4])
    );
  end
  IDDRX1F rx_ctl_gearing (
    .D(rx_delayed[4]), .SCLK(clk_eth_rx), .RST(1'b0), .Q0(rx_ctl_rise), .Q1(rx_ctl_fall)
  );
  assign rx_valid = rx_ctl_rise;
  assign rx_error = rx_ctl_rise ^ rx_ctl_fall;

  // Management
  assign mdc_pad = mdc_out;
  BB mdio_buffer (.I(mdio_out), .T(!mdio_enable), .O(mdio_in), .B(mdio_pad));

  // phy_rst_n is open drain, so only the low level is driven
  assign phy_rst_n_pad = !phy_reset;
  assign phy_interrupt = !phy_int_n_pad;

endmodule


// SDRAM pins with their registers in the I/O cells
// The clock leaves inverted, so the SDRAM samples in the middle of each
// command. Read data is taken on the falling edge (dq_in is Q1), see the pin plan.

module sdram_io (
  input  wire         clk,

  input  wire         cke,
  input  wire         cs_n,
  input  wire         ras_n,
  input  wire         cas_n,
  input  wire         we_n,
  input  wire  [1:0]  ba,
  input  wire  [12:0] addr,
  input  wire  [1:0]  dqm,
  input  wire  [15:0] dq_out,
  input  wire         dq_enable,
  output logic [15:0] dq_in,

  output logic        clk_pad,
  output logic        cke_pad,
  output logic        cs_n_pad,
  output logic        ras_n_pad,
  output logic        cas_n_pad,
  output logic        we_n_pad,
  output logic [1:0]  ba_pad,
  output logic [12:0] addr_pad,
  output logic [1:0]  dqm_pad,
  inout  wire  [15:0] dq_pad
);

  localparam int COMMAND_BITS = 22;

  logic [COMMAND_BITS-1:0] command;
  logic [COMMAND_BITS-1:0] command_pad;
  logic [15:0]             dq_registered;
  logic [15:0]             dq_from_pad;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]             dq_rise_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    dq_tristate;

  ODDRX1F clock_gearing (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(clk_pad));

  // Command and address
  assign command = {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm};
  for (genvar bit_index = 0; bit_index < COMMAND_BITS; bit_index++) begin : gen_command
    ODDRX1F register (
      .SCLK(clk), .RST(1'b0), .D0(command[bit_index]), .D1(command[bit_index]),
      .Q(command_pad[bit_index])
    );
  end
  assign {cke_pad, cs_n_pad, ras_n_pad, cas_n_pad, we_n_pad, ba_pad, addr_pad, dqm_pad} = command_pad;

  // Data. The output enable stays in the fabric, because the I/O cell has no
  // SDR tristate register.
  always_ff @(posedge clk) dq_tristate <= !dq_enable;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_dq
    ODDRX1F out_register (
      .SCLK(clk), .RST(1'b0), .D0(dq_out[bit_index]), .D1(dq_out[bit_index]),
      .Q(dq_registered[bit_index])
    );
    BB buffer (
      .I(dq_registered[bit_index]), .T(dq_tristate), .O(dq_from_pad[bit_index]),
      .B(dq_pad[bit_index])
    );
    IDDRX1F in_register (
      .D(dq_from_pad[bit_index]), .SCLK(clk), .RST(1'b0),
      .Q0(dq_rise_unused[bit_index]), .Q1(dq_in[bit_index])
    );
  end

endmodule

`default_nettype wire
