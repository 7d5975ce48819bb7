// =============================================================================
// rce_tap.sv               IEEE 1149.1 test access port
// =============================================================================

module rce_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        bist_mode,
  output logic        bist_start,
  input  logic [31:0] bist_status
);

  // Controller states, encoded as in IEEE 1149.1
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  // Instructions
  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] SCAN         = 4'b0010;
  localparam logic [3:0] MBIST        = 4'b0011;
  localparam logic [3:0] MBIST_STATUS = 4'b0100;

  localparam logic [3:0]  IR_CAPTURE   = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1ACE_0001;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  instruction;
  logic [3:0]  next_instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        bypass;
  logic        wide_dr;
  logic [31:0] status_sync;
  logic        ir_serial;
  logic        dr_serial;
  logic        next_tdo;
  logic        tck_n;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET : next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN   : next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR       : next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR         : next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR         : next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR         : next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR         : next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR        : next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN   : next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR         : next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR         : next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR         : next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR         : next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR        : next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default          : next_state = TEST_LOGIC_RESET;
    endcase
  end

  for (genvar i = 0; i < 4; i++) begin : g_state
    rce_tap_flop #(
      .RESET_VALUE (TEST_LOGIC_RESET[i])
    ) u_state (
      .clk    (tck),
      .trst_n (trst_n),
      .d      (next_state[i]),
      .q      (state[i])
    );
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end
    else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_comb begin
    if (state == TEST_LOGIC_RESET) begin
      next_instruction = IDCODE;
    end
    else if (state == UPDATE_IR) begin
      next_instruction = ir_shift;
    end
    else begin
      next_instruction = instruction;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_instruction
    rce_tap_flop #(
      .RESET_VALUE (IDCODE[i])
    ) u_instruction (
      .clk    (tck),
      .trst_n (trst_n),
      .d      (next_instruction[i]),
      .q      (instruction[i])
    );
  end

  // Mode outputs
  // Each mode is decoded ahead of its own TRST-cleared flop, so the outputs
  // are glitch free for their synchronizers and known while TCK is stopped.
  rce_tap_flop u_test_mode (
    .clk    (tck),
    .trst_n (trst_n),
    .d      (next_instruction == SCAN),
    .q      (test_mode)
  );

  rce_tap_flop u_bist_mode (
    .clk    (tck),
    .trst_n (trst_n),
    .d      ((next_instruction == MBIST) | (next_instruction == MBIST_STATUS)),
    .q      (bist_mode)
  );

  rce_tap_flop u_bist_start (
    .clk    (tck),
    .trst_n (trst_n),
    .d      (next_instruction == MBIST),
    .q      (bist_start)
  );

  // Status synchronizer
  rce_sync #(
    .WIDTH (32)
  ) u_sync_status (
    .clk (tck),
    .d   (bist_status),
    .q   (status_sync)
  );

  // Data registers
  // IDCODE and MBIST_STATUS share one 32-bit shift stage, because neither
  // has an update stage.
  assign wide_dr = (instruction == IDCODE) | (instruction == MBIST_STATUS);

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (instruction == MBIST_STATUS) begin
        dr_shift <= status_sync;
      end
      else if (instruction == IDCODE) begin
        dr_shift <= IDCODE_VALUE;
      end
    end
    else if (state == SHIFT_DR && wide_dr) begin
      dr_shift <= {tdi, dr_shift[31:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
    end
    else if (state == SHIFT_DR) begin
      bypass <= tdi;
    end
  end

  // Serial output
  assign ir_serial = ir_shift[0];
  assign dr_serial = wide_dr ? dr_shift[0] : bypass;

  always_comb begin
    if (state == SHIFT_IR) begin
      next_tdo = ir_serial;
    end
    else if (state == SHIFT_DR) begin
      next_tdo = dr_serial;
    end
    else begin
      next_tdo = 1'b0;
    end
  end

  // TDO is launched on the falling edge of TCK. It uses a TRST-cleared flop
  // on the inverted clock, so it reads 0 after reset even with TCK stopped.
  assign tck_n = ~tck;

  rce_tap_flop u_tdo (
    .clk    (tck_n),
    .trst_n (trst_n),
    .d      (next_tdo),
    .q      (tdo)
  );

endmodule
