// Types, mapping rules, memories and run control shared by the rme_tb components
package rme_tb_pkg;
  import rme_pkg::*;

  // run control
  longint unsigned cycle = 0;
  real             period_ns = 1.0;
  int unsigned     error_count = 0;
  string           first_error = "";
  localparam int   ERROR_LIMIT = 20;
  bit              hung = 0;

  // The bench keeps its own generator, so a seed gives the same run on every simulator and netlist.
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  // data patterns of media locations never written
  localparam longint unsigned SALT_FLASH = 64'hF1A5_0000_0000_0001;
  localparam longint unsigned SALT_DRAM  = 64'hD7A3_0000_0000_0002;

  // device DRAM behind the AXI4 port, which holds the page tables
  logic [7:0] table_bytes [logic [ADDR_W-1:0]];

  // media storage: flash lines by {page, line}, DRAM lines by {frame, line}
  logic [DATA_W-1:0] flash_lines [logic [FPAGE_W+LINE_W-1:0]];
  logic [DATA_W-1:0] dram_lines  [logic [FRAME_W+LINE_W-1:0]];

  // knobs that tests turn, read by the components every cycle
  int unsigned host_gap_percent = 0;
  int unsigned cpl_ready_percent = 100;
  int unsigned merge_ready_percent = 100;
  longint unsigned cpl_stall_until = 0;
  longint unsigned merge_stall_until = 0;
  int unsigned credit_delay_max = 0;
  int unsigned mdone_delay_min = 4;
  int unsigned mdone_delay_max = 20;
  int unsigned mdone_failures = 0;
  int unsigned dram_ready_percent = 100;
  int unsigned dram_delay_min = 2;
  int unsigned dram_delay_max = 6;
  bit          dram_hold_writes = 0;
  int unsigned dram_outstanding = 0;
  longint unsigned dram_last_activity = 0;
  int unsigned lite_ready_percent = 100;

  // Edges are numbered by the value of cycle at the rising edge. No merge done is offered before edge
  // mdone_held_until, and mdone_taken_at is the edge of the last one taken.
  longint unsigned mdone_held_until = 0;
  longint unsigned mdone_taken_at = 0;

  // one-shot DRAM error responses
  logic [ADDR_W-1:0] read_error_address = '0;
  int unsigned       read_error_count = 0;
  logic [ADDR_W-1:0] write_error_address = '0;
  int unsigned       write_error_count = 0;

  // host request queue, drained by the host driver
  typedef struct packed {
    logic [PAGE_W-1:0] page;
    logic [LINE_W-1:0] line;
    logic              write;
    logic [2:0]        op_high;
    logic [BE_W-1:0]   be;
    logic [DATA_W-1:0] data;
    logic [7:0]        gap;
    logic [7:0]        window;
    logic [15:0]       mark;
  } host_item_t;

  host_item_t host_queue[$];
  bit         host_presenting = 0;
  bit         host_paused = 0;

  // AXI4-Lite operations, done one at a time by the control driver
  typedef struct packed {
    logic [31:0] ticket;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } lite_op_t;

  lite_op_t    lite_queue[$];
  logic [31:0] lite_rdata [int];
  logic [1:0]  lite_resp [int];
  bit          lite_aborted [int];
  int unsigned lite_pushed = 0;
  longint unsigned lite_write_cycle = 0;

  // The operation with ticket lite_start_ticket waits for the edge numbered lite_start_at, then offers its address
  // and data together, and lite_started_at reports the edge at which it first offered them.
  int              lite_start_ticket = -1;
  longint unsigned lite_start_at = 0;
  longint unsigned lite_started_at = 0;

  // The functions are static methods of a class because Verilator inlines any other function at every call,
  // which made the bench's C++ too large to compile.
  class bench;

    // messages
    static function void error(string text);
      error_count++;
      if (error_count == 1)
        first_error = text;
      if (error_count <= ERROR_LIMIT)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    static function void note(string text);
      $display("cycle %0d: %s", cycle, text);
    endfunction

    // A ternary of two string literals pads the shorter one with zero bytes, which print as spaces.
    static function string choice(bit condition, string when_set, string when_clear);
      if (condition)
        return when_set;
      return when_clear;
    endfunction

    // random numbers
    // the SplitMix64 finalizer
    static function longint unsigned mix64(longint unsigned value);
      longint unsigned mixed;
      mixed = value + 64'h9E37_79B9_7F4A_7C15;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      return mixed ^ (mixed >> 31);
    endfunction

    static function void seed_random(longint unsigned seed);
      random_state = mix64(seed ^ 64'h5DEE_CE66_D1CE_4E5B);
    endfunction

    static function longint unsigned random64();
      random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
      return mix64(random_state);
    endfunction

    static function int unsigned random_below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(random64() % longint'(limit));
    endfunction

    static function int unsigned random_range(int unsigned low, int unsigned high);
      return low + random_below(high - low + 1);
    endfunction

    static function bit chance(int unsigned percent);
      return random_below(100) < percent;
    endfunction

    static function logic [DATA_W-1:0] random_line();
      logic [DATA_W-1:0] value;
      for (int i = 0; i < DATA_W / 64; i++)
        value[i*64 +: 64] = random64();
      return value;
    endfunction

    // line data
    static function logic [DATA_W-1:0] pattern(longint unsigned salt, longint unsigned key);
      logic [DATA_W-1:0] value;
      for (int i = 0; i < DATA_W / 64; i++)
        value[i*64 +: 64] = mix64(salt ^ (key * 64'h100) ^ longint'(i));
      return value;
    endfunction

    static function logic [DATA_W-1:0] merge_bytes(logic [DATA_W-1:0] old_line, logic [DATA_W-1:0] new_line,
                                                      logic [BE_W-1:0] be);
      logic [DATA_W-1:0] value;
      value = old_line;
      for (int i = 0; i < BE_W; i++)
        if (be[i])
          value[i*8 +: 8] = new_line[i*8 +: 8];
      return value;
    endfunction

    // mapping rules, written from the specification and not taken from the RTL
    static function logic [1:0] page_bank(logic [PAGE_W-1:0] page);
      logic [1:0] fold;
      fold = 2'b00;
      for (int i = 0; i < PAGE_W / 2; i++)
        fold = fold ^ page[2*i +: 2];
      return fold;
    endfunction

    static function logic [7:0] page_set(logic [PAGE_W-1:0] page);
      return page[7:0];
    endfunction

    static function logic [13:0] page_l1_index(logic [PAGE_W-1:0] page);
      return page[27:14];
    endfunction

    static function logic [DADDR_W-1:0] flash_address(logic [FPAGE_W-1:0] flash_page, logic [LINE_W-1:0] line);
      return {flash_page, line, 6'b0};
    endfunction

    static function logic [DADDR_W-1:0] dram_address(logic [FRAME_W-1:0] frame, logic [LINE_W-1:0] line);
      return {1'b0, frame, line, 6'b0};
    endfunction

    static function logic [ADDR_W-1:0] l1_entry_address(logic [ADDR_W-1:0] l1_base, logic [PAGE_W-1:0] page);
      return l1_base + ADDR_W'(page[27:14]) * 8;
    endfunction

    static function logic [ADDR_W-1:0] page_entry_address(logic [ADDR_W-1:0] l2_base, logic [PAGE_W-1:0] page);
      return l2_base + ADDR_W'(page[13:0]) * 4;
    endfunction

    static function logic [ADDR_W-1:0] line_map_address(logic [ADDR_W-1:0] lm_base, logic [PAGE_W-1:0] page);
      return lm_base + ADDR_W'(page[13:0]) * 16;
    endfunction

    static function logic [63:0] l1_entry(logic [ADDR_W-1:0] l2_base, logic [ADDR_W-1:0] lm_base, bit present);
      logic [63:0] entry;
      entry = '0;
      entry[23:0] = l2_base[39:16];
      entry[45:24] = lm_base[39:18];
      entry[63] = present;
      return entry;
    endfunction

    static function logic [31:0] page_entry(logic [FPAGE_W-1:0] flash_page, bit mapped, bit split);
      return {1'b0, split, mapped, flash_page};
    endfunction

    static function logic [127:0] line_map_record(logic [LINES-1:0] map, logic [FRAME_W-1:0] frame);
      return {36'b0, frame, map};
    endfunction

    // memories
    static function logic [7:0] table_byte(logic [ADDR_W-1:0] address);
      if (table_bytes.exists(address))
        return table_bytes[address];
      return 8'h00;
    endfunction

    static function logic [127:0] table_read(logic [ADDR_W-1:0] address, int bytes);
      logic [127:0] value;
      value = '0;
      for (int i = 0; i < bytes; i++)
        value[i*8 +: 8] = table_byte(address + ADDR_W'(i));
      return value;
    endfunction

    static function void table_write(logic [ADDR_W-1:0] address, logic [127:0] value, int bytes);
      for (int i = 0; i < bytes; i++)
        table_bytes[address + ADDR_W'(i)] = value[i*8 +: 8];
    endfunction

    static function logic [DATA_W-1:0] flash_read(logic [FPAGE_W-1:0] flash_page, logic [LINE_W-1:0] line);
      if (flash_lines.exists({flash_page, line}))
        return flash_lines[{flash_page, line}];
      return pattern(SALT_FLASH, {flash_page, line});
    endfunction

    static function logic [DATA_W-1:0] dram_read(logic [FRAME_W-1:0] frame, logic [LINE_W-1:0] line);
      if (dram_lines.exists({frame, line}))
        return dram_lines[{frame, line}];
      return pattern(SALT_DRAM, {frame, line});
    endfunction

  endclass

endpackage
