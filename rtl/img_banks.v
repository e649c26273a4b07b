// Image-band banks
module img_banks (
  input  wire        clk,
  input  wire        rst_core,
  output reg         status_clear,

  input  wire        img_rd_en,
  input  wire [2:0]  img_rd_bank,
  input  wire [10:0] img_rd_addr,
  input  wire        img_wr_en,
  input  wire [2:0]  img_wr_bank,
  input  wire [10:0] img_wr_addr,
  input  wire [38:0] img_wr_data,
  output reg         img_rd_valid,

  input  wire        col_rd_en,
  input  wire [2:0]  col_rd_bank,
  input  wire [10:0] col_rd_addr,
  input  wire        col_clr_en,
  input  wire [2:0]  col_clr_bank,
  input  wire [10:0] col_clr_addr,
  output wire        col_grant,
  output reg         col_rd_valid,

  output reg  [38:0] img_rd_data
);

  reg  [10:0]  clear_addr;
  wire         col_read;
  wire         col_clear;
  wire         any_read;
  wire         any_write;
  wire [2:0]   read_bank;
  wire [10:0]  read_addr;
  wire [2:0]   write_bank;
  wire [10:0]  write_addr;
  wire [7:0]   read_hit;
  wire [7:0]   write_hit;
  reg  [38:0]  station_wdata;
  reg  [3:0]   read_by_col;
  wire [311:0] return_word;
  wire [7:0]   return_valid;

  // clear all banks after reset
  always @(posedge clk) begin
    if (rst_core) begin
      status_clear <= 1'b1;
      clear_addr <= 11'd0;
    end else if (status_clear) begin
      clear_addr <= clear_addr + 11'd1;
      if (clear_addr == 11'd2047) begin
        status_clear <= 1'b0;
      end
    end
  end

  // grant the column port only in cycles the engine leaves every bank alone
  assign col_grant = ~status_clear & ~img_rd_en & ~img_wr_en;
  assign col_read = col_rd_en & col_grant;
  assign col_clear = col_clr_en & col_grant;

  // one read and one write a cycle, each from one owner
  assign any_read = img_rd_en | col_read;
  assign any_write = img_wr_en | col_clear;
  assign read_bank = img_rd_en ? img_rd_bank : col_rd_bank;
  assign read_addr = img_rd_en ? img_rd_addr : col_rd_addr;
  assign write_bank = img_wr_en ? img_wr_bank : col_clr_bank;
  assign write_addr = status_clear ? clear_addr : (img_wr_en ? img_wr_addr : col_clr_addr);

  // decode with compares, so that an unknown idle bank index stays harmless in simulation
  genvar d;
  generate
    for (d = 0; d < 8; d = d + 1) begin : decode
      assign read_hit[d] = any_read && (read_bank == d);
      assign write_hit[d] = status_clear || (any_write && (write_bank == d));
    end
  endgenerate

  // shared write data station, zero for every clear
  always @(posedge clk) begin
    if (img_wr_en) begin
      station_wdata <= img_wr_data;
    end else begin
      station_wdata <= 39'd0;
    end
  end

  // read owner, four stages to the return mux
  always @(posedge clk) begin
    if (rst_core) begin
      read_by_col <= 4'd0;
    end else begin
      read_by_col <= {read_by_col[2:0], col_read};
    end
  end

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : bank
      reg         station_ce;
      reg         station_we;
      reg [10:0]  station_addr;
      reg         macro_read;
      reg [38:0]  macro_out;
      reg         macro_out_valid;
      reg [38:0]  return_data;
      reg         return_read;
      wire [38:0] ram_out;

      // address station
      always @(posedge clk) begin
        if (rst_core) begin
          station_ce <= 1'b0;
          station_we <= 1'b0;
        end else begin
          station_ce <= read_hit[g] | write_hit[g];
          station_we <= write_hit[g];
        end
      end

      always @(posedge clk) begin
        if (write_hit[g]) begin
          station_addr <= write_addr;
        end else begin
          station_addr <= read_addr;
        end
      end

      fakeram7_2048x39 u_ram (
        .clk     (clk),
        .ce_in   (station_ce),
        .we_in   (station_we),
        .addr_in (station_addr),
        .wd_in   (station_wdata),
        .rd_out  (ram_out)
      );

      // macro output register, zero when idle
      always @(posedge clk) begin
        if (rst_core) begin
          macro_read <= 1'b0;
          macro_out_valid <= 1'b0;
        end else begin
          macro_read <= station_ce & ~station_we;
          macro_out_valid <= macro_read;
        end
        if (macro_read) begin
          macro_out <= ram_out;
        end else begin
          macro_out <= 39'd0;
        end
      end

      // return station
      always @(posedge clk) begin
        if (rst_core) begin
          return_read <= 1'b0;
        end else begin
          return_read <= macro_out_valid;
        end
        return_data <= macro_out;
      end

      assign return_word[39*g +: 39] = return_data;
      assign return_valid[g] = return_read;

`ifndef SYNTHESIS
      // check only once a reset has acted, since the state is random before it
      reg checks_armed = 1'b0;

      always @(posedge clk) begin
        if (rst_core) begin
          checks_armed <= 1'b1;
        end
      end

      // check the read latency of this bank and its single port
      reg [4:0] issue_tag;
      wire [2:0] requests;

      assign requests = {2'd0, img_rd_en && img_rd_bank == g} +
                        {2'd0, img_wr_en && img_wr_bank == g} +
                        {2'd0, col_read && col_rd_bank == g} +
                        {2'd0, col_clear && col_clr_bank == g};

      always @(posedge clk) begin
        if (rst_core) begin
          issue_tag <= 5'd0;
        end else if (checks_armed) begin
          issue_tag <= {issue_tag[3:0], read_hit[g]};
          if (requests > 3'd1) begin
            $error("image bank %0d: read and write in one cycle", g);
          end
          if (status_clear && requests != 3'd0) begin
            $error("image bank %0d: access during the clear after reset", g);
          end
          if (macro_read != issue_tag[1]) begin
            $error("image bank %0d: macro read out of step with its issue", g);
          end
          if (return_read != issue_tag[3]) begin
            $error("image bank %0d: return station out of step with its issue", g);
          end
          if (issue_tag[4] && !(img_rd_valid || col_rd_valid)) begin
            $error("image bank %0d: read data missing 5 cycles after issue", g);
          end
        end
      end
`endif
    end
  endgenerate

  // return mux
  reg [38:0] return_any;
  integer b;

  always @(*) begin
    return_any = 39'd0;
    for (b = 0; b < 8; b = b + 1) begin
      return_any = return_any | return_word[39*b +: 39];
    end
  end

  always @(posedge clk) begin
    if (rst_core) begin
      img_rd_valid <= 1'b0;
      col_rd_valid <= 1'b0;
    end else begin
      img_rd_valid <= |return_valid & ~read_by_col[3];
      col_rd_valid <= |return_valid & read_by_col[3];
    end
    img_rd_data <= return_any;
  end

`ifndef SYNTHESIS
  // Check only once a reset has acted, since the state is random before it
  reg returns_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_core) begin
      returns_armed <= 1'b1;
    end
  end

  // check that one read returns a cycle
  always @(posedge clk) begin
    if (!rst_core && returns_armed) begin
      if ((return_valid & (return_valid - 8'd1)) != 8'd0) begin
        $error("image banks: two reads returned in one cycle");
      end
      if (col_rd_en && col_clr_en && col_rd_bank == col_clr_bank) begin
        $error("image banks: column read and clear in one bank");
      end
      if (img_rd_en && img_wr_en && img_rd_bank == img_wr_bank) begin
        $error("image banks: engine read and write in one bank");
      end
    end
  end
`endif

endmodule
