// Beam-space banks
module beam_banks (
  input  wire         clk,
  input  wire         rst_core,

  input  wire         env_wr_valid,
  input  wire [2:0]   env_wr_bank,
  input  wire [7:0]   env_wr_addr,
  input  wire [127:0] env_wr_data,

  input  wire [7:0]   beam_rd_en,
  input  wire [63:0]  beam_rd_addr,
  input  wire [2:0]   beam_rd_lane,
  output reg          beam_rd_valid,
  output reg  [31:0]  beam_rd_even,
  output reg  [31:0]  beam_rd_odd
);

  wire [7:0]   env_hit;
  reg  [127:0] station_wdata;
  wire [255:0] return_word;
  wire [7:0]   return_valid;

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : decode
      assign env_hit[g] = env_wr_valid && (env_wr_bank == g);
    end
  endgenerate

  // shared write data station
  always @(posedge clk) begin
    if (env_wr_valid) begin
      station_wdata <= env_wr_data;
    end
  end

  generate
    for (g = 0; g < 8; g = g + 1) begin : bank
      reg         station_ce;
      reg         station_we;
      reg [7:0]   station_addr;
      reg [2:0]   station_lane;
      reg         macro_read;
      reg [2:0]   macro_lane;
      reg [31:0]  macro_out;
      reg         macro_out_valid;
      reg [31:0]  return_data;
      reg         return_read;
      wire [127:0] ram_out;
      wire [143:0] ram_wrapped;
      wire [31:0]  ram_pair;

      // address station, envelope write before engine read
      always @(posedge clk) begin
        if (rst_core) begin
          station_ce <= 1'b0;
          station_we <= 1'b0;
        end else begin
          station_ce <= beam_rd_en[g] | env_hit[g];
          station_we <= env_hit[g];
        end
      end

      always @(posedge clk) begin
        if (env_hit[g]) begin
          station_addr <= env_wr_addr;
        end else begin
          station_addr <= beam_rd_addr[8*g +: 8];
        end
        station_lane <= beam_rd_lane;
      end

      fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (station_ce),
        .we_in   (station_we),
        .addr_in (station_addr),
        .wd_in   (station_wdata),
        .rd_out  (ram_out)
      );

      // tag the macro read
      always @(posedge clk) begin
        if (rst_core) begin
          macro_read <= 1'b0;
        end else begin
          macro_read <= station_ce & ~station_we;
        end
        macro_lane <= station_lane;
      end

      // select lanes s and s+1 (lane 7 wraps to lane 0), zero when idle
      assign ram_wrapped = {ram_out[15:0], ram_out};
      assign ram_pair = ram_wrapped[{1'b0, macro_lane, 4'd0} +: 32];

      always @(posedge clk) begin
        if (rst_core) begin
          macro_out_valid <= 1'b0;
        end else begin
          macro_out_valid <= macro_read;
        end
        if (macro_read) begin
          macro_out <= ram_pair;
        end else begin
          macro_out <= 32'd0;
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

      assign return_word[32*g +: 32] = return_data;
      assign return_valid[g] = return_read;

`ifndef SYNTHESIS
      // check only once a reset has acted, since the state is random before it
      reg checks_armed = 1'b0;

      always @(posedge clk) begin
        if (rst_core) begin
          checks_armed <= 1'b1;
        end
      end

      // check the read latency of this bank
      reg [4:0] issue_tag;

      always @(posedge clk) begin
        if (rst_core) begin
          issue_tag <= 5'd0;
        end else if (checks_armed) begin
          issue_tag <= {issue_tag[3:0], beam_rd_en[g]};
          if (beam_rd_en[g] && env_hit[g]) begin
            $error("beam bank %0d: engine read in the cycle of an envelope write", g);
          end
          if (macro_read != issue_tag[1]) begin
            $error("beam bank %0d: macro read out of step with its issue", g);
          end
          if (return_read != issue_tag[3]) begin
            $error("beam bank %0d: return station out of step with its issue", g);
          end
          if (issue_tag[4] && !beam_rd_valid) begin
            $error("beam bank %0d: read data missing 5 cycles after issue", g);
          end
        end
      end
`endif
    end
  endgenerate

  // return mux, even banks and odd banks
  always @(posedge clk) begin
    if (rst_core) begin
      beam_rd_valid <= 1'b0;
    end else begin
      beam_rd_valid <= |return_valid;
    end
    beam_rd_even <= return_word[31:0] | return_word[95:64] | return_word[159:128] | return_word[223:192];
    beam_rd_odd <= return_word[63:32] | return_word[127:96] | return_word[191:160] | return_word[255:224];
  end

`ifndef SYNTHESIS
  // Check only once a reset has acted, since the state is random before it
  reg returns_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_core) begin
      returns_armed <= 1'b1;
    end
  end

  // check that depth D and D+1 never share a return port
  wire [3:0] return_even;
  wire [3:0] return_odd;

  assign return_even = {return_valid[6], return_valid[4], return_valid[2], return_valid[0]};
  assign return_odd = {return_valid[7], return_valid[5], return_valid[3], return_valid[1]};

  always @(posedge clk) begin
    if (!rst_core && returns_armed) begin
      if ((return_even & (return_even - 4'd1)) != 4'd0) begin
        $error("beam banks: two even banks returned in one cycle");
      end
      if ((return_odd & (return_odd - 4'd1)) != 4'd0) begin
        $error("beam banks: two odd banks returned in one cycle");
      end
    end
  end
`endif

endmodule
