package itp_pkg;

  localparam int MAX_TABLES = 8;
  localparam int INDEX_BITS = 7;
  localparam int TAG_BITS = 13;
  localparam int TARGET_BITS = 46;
  localparam int SYMBOL_BITS = 7;
  localparam int DIR_SLOTS = 1024;
  localparam int STACK_DEPTH = 16;
  localparam int TAGS = 8;

  typedef enum logic [1:0] {
    KIND_GLOBAL = 2'd0,
    KIND_PATH = 2'd1,
    KIND_CALL = 2'd2
  } kind_t;

  // table list by count, in table order
  function automatic kind_t table_kind(int count, int table_number);
    int globals;
    int paths;
    globals = (count >= 7) ? 3 : 2;
    paths = (count == 8) ? 3 : ((count == 4) ? 1 : 2);
    if (table_number < globals)
      return KIND_GLOBAL;
    if (table_number < globals + paths)
      return KIND_PATH;
    return KIND_CALL;
  endfunction

  function automatic int table_length(int count, int table_number);
    case (count)
      4: case (table_number)
           0: return 40;
           1: return 640;
           2: return 12;
           default: return 12;
         endcase
      5: case (table_number)
           0: return 40;
           1: return 640;
           2: return 6;
           3: return 16;
           default: return 12;
         endcase
      6: case (table_number)
           0: return 40;
           1: return 640;
           2: return 6;
           3: return 16;
           4: return 4;
           default: return 16;
         endcase
      7: case (table_number)
           0: return 24;
           1: return 160;
           2: return 640;
           3: return 6;
           4: return 16;
           5: return 4;
           default: return 16;
         endcase
      default: case (table_number)
           0: return 24;
           1: return 160;
           2: return 640;
           3: return 4;
           4: return 8;
           5: return 16;
           6: return 4;
           default: return 16;
         endcase
    endcase
  endfunction

  function automatic logic [6:0] fold7(logic [45:0] value);
    return value[6:0] ^ value[13:7] ^ value[20:14] ^ value[27:21] ^ value[34:28] ^ value[41:35] ^ {3'b0, value[45:42]};
  endfunction

  function automatic logic [9:0] fold10(logic [45:0] value);
    return value[9:0] ^ value[19:10] ^ value[29:20] ^ value[39:30] ^ {4'b0, value[45:40]};
  endfunction

  function automatic logic [12:0] fold13(logic [45:0] value);
    return value[12:0] ^ value[25:13] ^ value[38:26] ^ {6'b0, value[45:39]};
  endfunction

  function automatic logic [12:0] nonzero_tag(logic [12:0] value);
    return (value == 13'd0) ? 13'd1 : value;
  endfunction

  typedef struct packed {
    logic [6:0]  index;
    logic [12:0] tag;
    logic        hit;
    logic        collision;
    logic [1:0]  confidence;
    logic [1:0]  useful;
  } table_read_t;

  typedef struct packed {
    logic        hit;
    logic        collision;
    logic [1:0]  confidence;
    logic [TARGET_BITS-1:0] target;
  } base_read_t;

  // tagged sources carry their kind in bits 1:0
  localparam logic [2:0] SOURCE_NONE = 3'd0;
  localparam logic [2:0] SOURCE_BASE = 3'd1;
  localparam logic [2:0] SOURCE_GLOBAL = 3'd4;
  localparam logic [2:0] SOURCE_PATH = 3'd5;
  localparam logic [2:0] SOURCE_CALL = 3'd6;

  function automatic logic [1:0] counter_up(logic [1:0] value);
    return (value == 2'd3) ? value : value + 2'd1;
  endfunction

  function automatic logic [1:0] counter_down(logic [1:0] value);
    return (value == 2'd0) ? value : value - 2'd1;
  endfunction

endpackage
