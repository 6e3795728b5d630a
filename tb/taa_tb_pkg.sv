// Register map, status bits and stimulus modes shared by the taa_array benches
package taa_tb_pkg;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_PASS_LEN = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00c;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_STARTED = 12'h014;
  localparam logic [11:0] REG_DONE = 12'h018;
  localparam logic [11:0] REG_ID = 12'h01c;

  localparam int CMD_BUSY = 0;
  localparam int COMPUTE_BUSY = 1;
  localparam int COMPUTE_RESET = 2;
  localparam int OVERFLOW = 3;
  localparam int STALE = 4;

  localparam int OVERFLOW_IRQ = 1;

  // Shortest reset pulses that the interface allows (section Resets): rst_n three clk cycles,
  // hresetn three hclk cycles plus six clk cycles
  localparam int COMPUTE_RESET_MIN_CLK = 3;
  localparam int FABRIC_RESET_MIN_HCLK = 3;
  localparam int FABRIC_RESET_MIN_CLK = 6;

  localparam int ORDER_ROUND_ROBIN = 0;
  localparam int ORDER_UP = 1;
  localparam int ORDER_DOWN = 2;
  localparam int ORDER_SIGN_FIRST = 3;
  localparam int ORDER_RANDOM = 4;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW = 3;

endpackage
