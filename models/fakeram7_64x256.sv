// =============================================================================
// fakeram7_64x256.sv       Model of the 64x256 single-port RAM
// =============================================================================

module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] memory [0:63];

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
        if (fault_row < 0 || fault_row > 63 || fault_bit < 0 || fault_bit > 255 || fault_value < 0 || fault_value > 1) begin
          $fatal(1, "%m: +sram_fault_bit=%s is outside 0..63,0..255,0..1", fault_cell);
        end
        fault_active = 1'b1;
        $display("%m: row %0d bit %0d stuck at %0d", fault_row, fault_bit, fault_value);
      end
    end
  end

  // The stuck cell is applied where the row is read out
  function [255:0] read_row(input [5:0] row);
    read_row = memory[row];
    if (fault_active && row == fault_row[5:0]) begin
      read_row[fault_bit] = fault_value[0];
    end
  endfunction

  // Every enabled cycle reads, so a write cycle returns the old row content.
  // An unknown control or address corrupts the output, and on a possible
  // write every row.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in} !== 1'bx)) begin
      rd_out <= read_row(addr_in);
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= {256{1'bx}};
      if (we_in !== 1'b0) begin
        for (int row = 0; row < 64; row++) begin
          memory[row] <= {256{1'bx}};
        end
      end
    end
  end

endmodule
