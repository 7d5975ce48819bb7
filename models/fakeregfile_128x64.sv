// =============================================================================
// fakeregfile_128x64.sv    Model of the 128x64 1R1W register file
// =============================================================================

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // Injected fault
  reg     fault_active;
  integer fault_row;
  integer fault_bit;
  integer fault_value;
  string  fault_instance;
  string  fault_cell;

  // Number of levels of a hierarchical path, and one level by its index. A
  // netlist may print an escaped name with its backslash and closing space,
  // which are dropped.
  function automatic integer level_count(input string path);
    integer count;
    count = 1;
    for (integer i = 0; i < path.len(); i = i + 1) begin
      if (path[i] == ".") count = count + 1;
    end
    return count;
  endfunction

  function automatic string level_at(input string path, input integer index);
    string  level;
    integer current;
    level   = "";
    current = 0;
    for (integer i = 0; i < path.len(); i = i + 1) begin
      if (path[i] == ".") begin
        current = current + 1;
      end else if (current == index && path[i] != "\\" && path[i] != " ") begin
        level = {level, path.substr(i, i)};
      end
    end
    return level;
  endfunction

  // The fault path names this instance when its levels appear in this
  // instance's path in order and both end at the same level, so that a
  // wrapper level that a netlist simulation adds does not hide the instance.
  // Such a simulation may also rename an instance with a u_ prefix, so a
  // level matches with that prefix too.
  function automatic bit path_matches(input string wanted, input string here);
    integer wanted_levels;
    integer here_levels;
    integer matched;
    string  level;
    wanted_levels = level_count(wanted);
    here_levels   = level_count(here);
    if (level_at(wanted, wanted_levels - 1) != level_at(here, here_levels - 1)) return 1'b0;
    matched = 0;
    for (integer i = 0; i < here_levels; i = i + 1) begin
      level = level_at(here, i);
      if (matched < wanted_levels &&
          (level == level_at(wanted, matched) || level == {"u_", level_at(wanted, matched)})) begin
        matched = matched + 1;
      end
    end
    return matched == wanted_levels;
  endfunction

  // +sram_fault may list several paths with ';' between them, and the
  // instance is faulted when any of them names it
  function automatic bit any_path_matches(input string wanted_list, input string here);
    integer first;
    first = 0;
    for (integer i = 0; i <= wanted_list.len(); i = i + 1) begin
      if (i == wanted_list.len() || wanted_list[i] == ";") begin
        if (i > first && path_matches(wanted_list.substr(first, i - 1), here)) return 1'b1;
        first = i + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    fault_active = 1'b0;
    fault_row    = 0;
    fault_bit    = 0;
    fault_value  = 0;
    if ($value$plusargs("sram_fault=%s", fault_instance)) begin
      if (any_path_matches(fault_instance, $sformatf("%m"))) begin
        if (!$value$plusargs("sram_fault_bit=%s", fault_cell)) begin
          $fatal(1, "%m: +sram_fault names this instance but +sram_fault_bit is missing");
        end
        if ($sscanf(fault_cell, "%d,%d,%d", fault_row, fault_bit, fault_value) != 3) begin
          $fatal(1, "%m: cannot parse +sram_fault_bit=%s", fault_cell);
        end
        if (fault_row < 0 || fault_row > 127 || fault_bit < 0 || fault_bit > 63 || fault_value < 0 || fault_value > 1) begin
          $fatal(1, "%m: +sram_fault_bit=%s is outside 0..127,0..63,0..1", fault_cell);
        end
        fault_active = 1'b1;
        $display("%m: row %0d bit %0d stuck at %0d", fault_row, fault_bit, fault_value);
      end
    end
  end

  // The stuck cell is applied where the row is read out
  function [63:0] read_row(input [6:0] row);
    read_row = memory[row];
    if (fault_active && row == fault_row[6:0]) begin
      read_row[fault_bit] = fault_value[0];
    end
  endfunction

  // Read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && (^raddr_in !== 1'bx)) begin
      rdata_out <= read_row(raddr_in);
    end
    else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

  // Write port
  // Both ports sample on the same edge, so a read of the row being written
  // returns the old data. An unknown enable or address corrupts every row.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && (^waddr_in !== 1'bx)) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      for (int row = 0; row < 128; row++) begin
        memory[row] <= {64{1'bx}};
      end
    end
  end

endmodule
