// Exchange ager
module xcor_ager (
  input  wire        clk,
  input  wire        reset,
  input  wire [31:0] age_limit,
  input  wire        close,
  input  wire        ager_take,
  output reg         ager_enable,
  output reg  [6:0]  ager_set,
  output wire        credit_take_ager,
  output reg         event_ager_wait
);

  // Stop while the table belongs to the sweep or the memory test, so that no
  // visit reads through a collar that is switched to the test port.
  always @(posedge clk) begin
    if (reset) begin
      ager_enable <= 1'b0;
    end else begin
      ager_enable <= (|age_limit) & ~close;
    end
  end

  // step the set pointer after each visit
  always @(posedge clk) begin
    if (reset) begin
      ager_set <= 7'd0;
    end else if (ager_take) begin
      ager_set <= ager_set + 7'd1;
    end
  end

  // count clocks without a slot
  always @(posedge clk) begin
    if (reset) begin
      event_ager_wait <= 1'b0;
    end else begin
      event_ager_wait <= ager_enable & ~ager_take;
    end
  end

  assign credit_take_ager = ager_take;

endmodule
