// Core reset and ready
module core_reset (
  input  wire       clk,
  input  wire       rst_n,
  output reg        rst_core,
  output reg        core_ready,
  output reg  [3:0] rst_part_n,
  output reg        rst_ba,
  output reg        parts_ready
);

  reg [3:0] ready_count;
  reg       ready_d1;
  reg       ready_d2;

  // register the port reset
  always @(posedge clk) begin
    rst_core <= !rst_n;
  end

  // hold core_ready low for 16 cycles after rst_n rises
  always @(posedge clk) begin
    if (rst_core) begin
      ready_count <= 4'd0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 4'd1;
      core_ready <= (ready_count == 4'd14);
    end
  end

  // release partitions and beam adder together
  always @(posedge clk) begin
    if (rst_core) begin
      ready_d1 <= 1'b0;
      ready_d2 <= 1'b0;
      rst_part_n <= 4'b0000;
      parts_ready <= 1'b0;
    end else begin
      ready_d1 <= core_ready;
      ready_d2 <= ready_d1;
      rst_part_n <= {4{ready_d1}};
      parts_ready <= ready_d2;
    end
  end

  // The partitions register their reset once more inside, so the beam adder
  // takes one more stage here. It also enters reset straight from the port.
  always @(posedge clk) begin
    rst_ba <= !rst_n || !ready_d2;
  end

endmodule
