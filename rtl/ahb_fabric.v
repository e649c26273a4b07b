// AHB-Lite slave, fabric side of the table bridge
module ahb_fabric (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output reg  [31:0] hrdata,
  output reg         hreadyout,
  output reg         hresp,

  input  wire        core_ready,
  output reg         req,
  output reg  [9:0]  req_addr,
  output reg         req_write,
  output reg  [31:0] req_wdata,
  input  wire        ack,
  input  wire [31:0] ack_data
);

  localparam IDLE = 2'd0;
  localparam WAIT = 2'd1;
  localparam ERR1 = 2'd2;
  localparam ERR2 = 2'd3;

  // After a fabric reset a late acknowledge from the core can still be on
  // its way, so no request is raised for this many cycles and the
  // acknowledge must then be read low once.
  localparam QUIET = 4'd8;

  reg  [1:0]  state;
  reg  [3:0]  quiet;
  reg         ack_low_seen;
  reg         data_phase;
  wire        ready_sync;
  wire        ack_sync;

  wire [9:0]  word = haddr[11:2];
  wire        mapped = (word <= 10'h002) || ((word >= 10'h004) && (word <= 10'h010))
                    || ((word >= 10'h020) && (word <= 10'h03f))
                    || ((word >= 10'h040) && (word <= 10'h044));
  wire        read_only = (word <= 10'h001) || (word >= 10'h040);
  wire        bad_access = (hsize != 3'd2) || (haddr[1:0] != 2'b00) || !mapped
                        || (hwrite && read_only);
  wire        accept = hsel && hready && htrans[1];
  wire        may_raise = (quiet == 4'd0) && ack_low_seen && !ack_sync;

  sync2 u_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  sync2 u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // quiet time and acknowledge check after reset
  always @(posedge hclk) begin
    if (!hresetn) begin
      quiet <= QUIET;
      ack_low_seen <= 1'b0;
    end else begin
      if (quiet != 4'd0) begin
        quiet <= quiet - 4'd1;
      end else if (!ack_sync) begin
        ack_low_seen <= 1'b1;
      end
    end
  end

  // transfer states
  always @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      req <= 1'b0;
      data_phase <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          data_phase <= 1'b0;
          if (!ready_sync) begin
            state <= ERR1;
            hresp <= 1'b1;
            req <= 1'b0;
          end else if (req && ack_sync) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            req <= 1'b0;
          end else if (!req && may_raise) begin
            req <= 1'b1;
          end
        end
        ERR1: begin
          state <= ERR2;
          hreadyout <= 1'b1;
        end
        default: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          state <= IDLE;
          if (accept) begin
            hreadyout <= 1'b0;
            if (bad_access || !ready_sync) begin
              state <= ERR1;
              hresp <= 1'b1;
            end else begin
              state <= WAIT;
              data_phase <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // held request fields
  always @(posedge hclk) begin
    if (accept && (state != WAIT) && (state != ERR1)) begin
      req_addr <= word;
      req_write <= hwrite;
    end
    if (data_phase) begin
      req_wdata <= hwdata;
    end
  end

  // read data from the core, stable while the acknowledge is high
  always @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if ((state == WAIT) && req && ack_sync && ready_sync && !req_write) begin
      hrdata <= ack_data;
    end
  end

endmodule
