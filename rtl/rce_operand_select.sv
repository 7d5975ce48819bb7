// =============================================================================
// rce_operand_select.sv    Old-value select of one ALU lane
// =============================================================================

module rce_operand_select (
  input  logic        clk,
  input  logic        issue_fill,
  input  logic [3:0]  hold_pick,
  input  logic [2:0]  buffer_index,
  input  logic [31:0] hold_values [4],
  input  logic [31:0] buffer_values [8],
  output logic [31:0] stored_value
);

  // Each lane keeps its own copy of the selects, registered in the issue
  // cycle, so that the operand cycle starts from one-hot flops beside the
  // lane rather than from an index fanned out to 256 bits.
  logic       fill;
  logic [3:0] hold_select;
  logic [7:0] buffer_select;

  always_ff @(posedge clk) begin
    fill          <= issue_fill;
    hold_select   <= hold_pick;
    buffer_select <= 8'd1 << buffer_index;
  end

  logic [31:0] hold_value;
  logic [31:0] buffer_value;

  always_comb begin
    hold_value   = 32'd0;
    buffer_value = 32'd0;
    for (int k = 0; k < 4; k++) begin
      hold_value = hold_value | (hold_select[k] ? hold_values[k] : 32'd0);
    end
    for (int k = 0; k < 8; k++) begin
      buffer_value = buffer_value | (buffer_select[k] ? buffer_values[k] : 32'd0);
    end
  end

  assign stored_value = fill ? hold_value : buffer_value;

endmodule
