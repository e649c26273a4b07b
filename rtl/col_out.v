// Column output
module col_out (
  input  wire        clk,
  input  wire        rst_core,

  input  wire        band_done,
  output reg         status_band_out,

  output reg         col_rd_en,
  output reg  [2:0]  col_rd_bank,
  output reg  [10:0] col_rd_addr,
  output reg         col_clr_en,
  output reg  [2:0]  col_clr_bank,
  output reg  [10:0] col_clr_addr,
  input  wire        col_grant,
  input  wire        col_rd_valid,
  input  wire [38:0] img_rd_data,

  output reg         col_valid,
  output reg         col_last,
  output reg  [63:0] col_data,
  input  wire        col_ready,

  output reg         cnt_beat_inc
);

  // Column c is read while column c-1 is cleared in another bank, one word of
  // each a cycle, and a last round clears column 31 alone.
  reg        reading;
  reg  [5:0] next_col;
  reg  [8:0] next_row;
  reg  [2:0] beats_held;
  wire       slot_free;
  wire       beat_start;
  wire       credit;
  wire       request;
  wire [4:0] clear_col;
  wire       beat_out;

  assign slot_free = !(col_rd_en || col_clr_en) || col_grant;
  assign beat_start = (next_row[1:0] == 2'd0) && (next_col != 6'd32);
  assign beat_out = col_valid && col_ready;

  // reserve room for a beat before its first read
  // Five beats cover the dozen cycles from a beat's first read to the port, so the reads never wait on a
  // free-running port.
  assign credit = !beat_start || (beats_held != 3'd5) || beat_out;
  assign request = reading && slot_free && credit;
  assign clear_col = next_col[4:0] - 5'd1;

  always @(posedge clk) begin
    if (rst_core) begin
      reading <= 1'b0;
      next_col <= 6'd0;
      next_row <= 9'd0;
      col_rd_en <= 1'b0;
      col_clr_en <= 1'b0;
    end else begin
      if (band_done) begin
        reading <= 1'b1;
        next_col <= 6'd0;
        next_row <= 9'd0;
      end else if (request) begin
        next_row <= next_row + 9'd1;
        if (next_row == 9'd511) begin
          next_col <= next_col + 6'd1;
          if (next_col == 6'd32) begin
            reading <= 1'b0;
          end
        end
      end
      if (slot_free) begin
        col_rd_en <= request && (next_col != 6'd32);
        col_clr_en <= request && (next_col != 6'd0);
      end
    end
  end

  always @(posedge clk) begin
    if (request) begin
      col_rd_bank <= next_col[2:0];
      col_rd_addr <= {next_col[4:3], next_row};
      col_clr_bank <= clear_col[2:0];
      col_clr_addr <= {clear_col[4:3], next_row};
    end
  end

  // beats reserved: in flight, queued or at the port
  always @(posedge clk) begin
    if (rst_core) begin
      beats_held <= 3'd0;
    end else if (request && beat_start && !beat_out) begin
      beats_held <= beats_held + 3'd1;
    end else if (beat_out && !(request && beat_start)) begin
      beats_held <= beats_held - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_core) begin
      status_band_out <= 1'b0;
    end else if (band_done) begin
      status_band_out <= 1'b1;
    end else if (!reading && !col_rd_en && !col_clr_en && beats_held == 3'd0) begin
      status_band_out <= 1'b0;
    end
  end

  // normalize: pixel = min(65535, ((acc >> 16) * RECIP[cnt]) >> 15)
  reg         word_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  reg  [38:0] word_q;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [8:0]  word_row;
  reg         recip_valid;
  reg  [18:0] recip_acc;
  reg  [15:0] recip_value;
  reg  [8:0]  recip_row;
  reg         product_valid;
  reg  [22:0] product0;
  reg  [22:0] product1;
  reg  [22:0] product2;
  reg  [22:0] product3;
  reg  [8:0]  product_row;
  reg         pixel_valid;
  reg  [15:0] pixel;
  reg  [8:0]  pixel_row;
  reg  [15:0] recip_table;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [34:0] product_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(*) begin
    case (word_q[38:35])
      4'd1: recip_table = 16'd32768;
      4'd2: recip_table = 16'd16384;
      4'd3: recip_table = 16'd10923;
      4'd4: recip_table = 16'd8192;
      4'd5: recip_table = 16'd6554;
      4'd6: recip_table = 16'd5461;
      4'd7: recip_table = 16'd4681;
      4'd8: recip_table = 16'd4096;
      4'd9: recip_table = 16'd3641;
      4'd10: recip_table = 16'd3277;
      4'd11: recip_table = 16'd2979;
      4'd12: recip_table = 16'd2731;
      4'd13: recip_table = 16'd2521;
      4'd14: recip_table = 16'd2341;
      4'd15: recip_table = 16'd2185;
      default: recip_table = 16'd0;
    endcase
  end

  // words return in read order, so a counter gives the row
  reg [8:0] return_row;

  always @(posedge clk) begin
    if (rst_core || band_done) begin
      return_row <= 9'd0;
    end else if (col_rd_valid) begin
      return_row <= return_row + 9'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_core) begin
      word_valid <= 1'b0;
      recip_valid <= 1'b0;
      product_valid <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      word_valid <= col_rd_valid;
      recip_valid <= word_valid;
      product_valid <= recip_valid;
      pixel_valid <= product_valid;
    end
  end

  // column register, then reciprocal, products in nibbles, sum and clamp
  assign product_sum = {12'd0, product0} + {8'd0, product1, 4'd0} + {4'd0, product2, 8'd0} + {product3, 12'd0};

  always @(posedge clk) begin
    word_q <= img_rd_data;
    word_row <= return_row;
    recip_acc <= word_q[34:16];
    recip_value <= recip_table;
    recip_row <= word_row;
    product0 <= recip_acc * recip_value[3:0];
    product1 <= recip_acc * recip_value[7:4];
    product2 <= recip_acc * recip_value[11:8];
    product3 <= recip_acc * recip_value[15:12];
    product_row <= recip_row;
    if (product_sum[34:31] != 4'd0) begin
      pixel <= 16'hffff;
    end else begin
      pixel <= product_sum[30:15];
    end
    pixel_row <= product_row;
  end

  // pack beats, four-entry queue, port register
  reg  [47:0] pack;
  reg  [64:0] queue0;
  reg  [64:0] queue1;
  reg  [64:0] queue2;
  reg  [64:0] queue3;
  reg  [2:0]  queue_count;
  wire        push;
  wire [64:0] push_beat;
  wire        port_load;
  wire        pop;
  wire        queue_in;
  wire [2:0]  queue_slot;

  assign push = pixel_valid && (pixel_row[1:0] == 2'd3);
  assign push_beat = {pixel_row[8:2] == 7'd127, pixel, pack};
  assign port_load = !col_valid || col_ready;
  assign pop = port_load && (queue_count != 3'd0);
  assign queue_in = push && !(port_load && queue_count == 3'd0);
  assign queue_slot = pop ? queue_count - 3'd1 : queue_count;

  always @(posedge clk) begin
    if (pixel_valid) begin
      case (pixel_row[1:0])
        2'd0: pack[15:0] <= pixel;
        2'd1: pack[31:16] <= pixel;
        2'd2: pack[47:32] <= pixel;
        default: ;
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst_core) begin
      queue_count <= 3'd0;
    end else if (queue_in && !pop) begin
      queue_count <= queue_count + 3'd1;
    end else if (pop && !queue_in) begin
      queue_count <= queue_count - 3'd1;
    end
  end

  // shift on a pop, then place a new beat behind the last one
  always @(posedge clk) begin
    if (pop) begin
      queue0 <= queue1;
      queue1 <= queue2;
      queue2 <= queue3;
    end
    if (queue_in) begin
      case (queue_slot)
        3'd0: queue0 <= push_beat;
        3'd1: queue1 <= push_beat;
        3'd2: queue2 <= push_beat;
        default: queue3 <= push_beat;
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst_core) begin
      col_valid <= 1'b0;
      cnt_beat_inc <= 1'b0;
    end else begin
      cnt_beat_inc <= beat_out;
      if (port_load) begin
        col_valid <= push || (queue_count != 3'd0);
      end
    end
    if (rst_core) begin
      col_last <= 1'b0;
    end else if (port_load && queue_count != 3'd0) begin
      col_last <= queue0[64];
    end else if (port_load && push) begin
      col_last <= push_beat[64];
    end
    if (port_load) begin
      if (queue_count != 3'd0) begin
        col_data <= queue0[63:0];
      end else if (push) begin
        col_data <= push_beat[63:0];
      end
    end
  end

  // Check only once a reset has acted, since the state is random before it
  reg checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_core) begin
      checks_armed <= 1'b1;
    end
  end

  // check the queue and the bank use
  always @(posedge clk) begin
    if (!rst_core && checks_armed) begin
      assert (!(queue_in && queue_count == 3'd4 && !pop))
        else $error("col_out: beat queue overflow");
      assert (!(col_rd_en && col_clr_en && col_rd_bank == col_clr_bank))
        else $error("col_out: read and clear in one bank");
    end
  end

endmodule
