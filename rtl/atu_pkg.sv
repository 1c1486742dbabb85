// Arrowtown-ATU shared constants
package atu_pkg;

  // sizing: 6, 7 or 8 partitions of two banks each
  localparam int ATU_PARTITIONS = 8;
  localparam int ATU_BANKS = 2 * ATU_PARTITIONS;
  localparam int ATU_LANES = 8;
  localparam int ATU_WEST = (ATU_PARTITIONS + 1) / 2;
  localparam int ATU_EAST = ATU_PARTITIONS - ATU_WEST;
  localparam int ATU_CAPACITY = 1024 * ATU_BANKS;

  // ring node numbers
  localparam logic [3:0] TOP_NODE = 4'd8;

  // op codes
  localparam logic [3:0] OP_LOAD = 4'd0;
  localparam logic [3:0] OP_STORE = 4'd1;
  localparam logic [3:0] OP_EXCH = 4'd2;
  localparam logic [3:0] OP_CAS = 4'd3;
  localparam logic [3:0] OP_ADD = 4'd4;
  localparam logic [3:0] OP_ADDU = 4'd5;
  localparam logic [3:0] OP_SMIN = 4'd6;
  localparam logic [3:0] OP_SMAX = 4'd7;
  localparam logic [3:0] OP_UMIN = 4'd8;
  localparam logic [3:0] OP_UMAX = 4'd9;
  localparam logic [3:0] OP_AND = 4'd10;
  localparam logic [3:0] OP_OR = 4'd11;
  localparam logic [3:0] OP_XOR = 4'd12;
  localparam logic [3:0] OP_FADD = 4'd13;
  localparam logic [3:0] OP_HADD = 4'd14;

  // ring registers
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_MODE = 4'd1;
  localparam logic [3:0] REG_SNAP = 4'd2;
  localparam logic [3:0] REG_CNT0 = 4'd3;

  // mode register reset value: issue limit 8, counters enabled
  localparam logic [5:0] MODE_DEFAULT = 6'h18;

  // floorplan level of a partition: west column first, then east, both from the south
  function automatic int part_level(input int part);
    if (part < ATU_WEST) begin
      return part;
    end
    return part - ATU_WEST;
  endfunction

  function automatic bit part_is_west(input int part);
    return part < ATU_WEST;
  endfunction

  // scan group of a partition; the top's own logic is in group 0
  function automatic int part_group(input int part);
    if (ATU_PARTITIONS == 6) begin
      return part_level(part) + 1;
    end
    return part_level(part);
  endfunction

  // position of a partition on the ring: top, west from level 0 up, east from the top level down
  function automatic int ring_position(input int part);
    if (part < ATU_WEST) begin
      return part + 1;
    end
    return ATU_WEST + (ATU_PARTITIONS - part);
  endfunction

  // partition at a ring position (1 .. ATU_PARTITIONS)
  function automatic int ring_part(input int position);
    if (position <= ATU_WEST) begin
      return position - 1;
    end
    return ATU_PARTITIONS - (position - ATU_WEST);
  endfunction

endpackage
