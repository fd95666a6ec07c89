// Elbert-RME shared widths, encodings and register map
package rme_pkg;

  // host request
  localparam int ADDR_W = 40;
  localparam int TAG_W  = 12;
  localparam int OP_W   = 4;
  localparam int DATA_W = 512;
  localparam int BE_W   = 64;

  // mapping
  localparam int PAGE_W  = 28;
  localparam int LINE_W  = 6;
  localparam int LINES   = 64;
  localparam int SET_W   = 8;
  localparam int CTAG_W  = 20;
  localparam int FPAGE_W = 29;
  localparam int FRAME_W = 28;
  localparam int DADDR_W = 41;

  // banks and pending table
  localparam int NUM_BANKS = 4;
  localparam int BANK_W    = 2;
`ifdef RME_PT_DEPTH
  localparam int PT_DEPTH  = `RME_PT_DEPTH;
`else
  localparam int PT_DEPTH  = 16;
`endif
  localparam int WSEQ_W    = 8;
  localparam int RSEQ_W    = 4;

  // walk engine
  localparam int NUM_CTX    = 12;
  localparam int CTX_W      = 4;
  localparam int MQ_DEPTH   = 64;
  localparam int MQ_ROOM_W  = 7;
  localparam int FFL_DEPTH  = 32;
  localparam int AXI_ID_W   = 4;
  localparam int AXI_DATA_W = 256;
  localparam int TABLE_RETRIES = 3;

  // pipeline
  localparam int LATENCY       = 8;
  localparam int ECHO_TO_EXIT  = 2;
  localparam int MEDIA_CREDITS = 32;
  localparam int SWEEP_SETS    = 256;

  // opcode bit 0 is the write flag; bits 3:1 pass through to the media port
  localparam int OP_WRITE_BIT = 0;

  // status on media_req_ and media_cpl_
  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd1;
  localparam logic [1:0] STATUS_ERROR    = 2'd2;

  // target on media_req_ and media_cpl_
  localparam logic TARGET_FLASH = 1'b0;
  localparam logic TARGET_DRAM  = 1'b1;

  // page entry, 32 bits, in DRAM and in the page-entry cache
  localparam int PE_W         = 32;
  localparam int PE_FPAGE_LSB = 0;
  localparam int PE_MAPPED    = 29;
  localparam int PE_SPLIT     = 30;

  // line-map record, 128 bits in DRAM
  localparam int LMR_W         = 128;
  localparam int LMR_MAP_LSB   = 0;
  localparam int LMR_FRAME_LSB = 64;

  // level-1 entry, 64 bits in DRAM
  localparam int L1_W           = 64;
  localparam int L1_L2BASE_LSB  = 0;   // bits 39:16 of the level-2 page table
  localparam int L1_LMBASE_LSB  = 24;  // bits 39:18 of the line-map table
  localparam int L1_PRESENT     = 63;

  // page-entry cache word: valid, tag, entry, check bits
  localparam int WAY_DATA_W  = 1 + CTAG_W + PE_W;           // 53
  localparam int WAY_CHECK_W = 7;
  localparam int WAY_WORD_W  = 64;

  // line-map cache word: valid, tag, map, frame, check bits
  localparam int LM_DATA_W  = 1 + CTAG_W + LINES + FRAME_W; // 113
  localparam int LM_CHECK_W = 8;
  localparam int LM_WORD_W  = 128;

  // record kinds on rs_ and miss_
  localparam logic [2:0] REC_NONE   = 3'd0;
  localparam logic [2:0] REC_MISS   = 3'd1;
  localparam logic [2:0] REC_MISSLM = 3'd2;
  localparam logic [2:0] REC_CHANGE = 3'd3;
  localparam logic [2:0] REC_WAIT   = 3'd4;
  localparam logic [2:0] REC_ECHO   = 3'd5;

  // pending-table operations carried by an update
  localparam logic [2:0] PT_NONE       = 3'd0;
  localparam logic [2:0] PT_OPEN_SPLIT = 3'd1;
  localparam logic [2:0] PT_OPEN_MERGE = 3'd2;
  localparam logic [2:0] PT_COMMIT     = 3'd3;
  localparam logic [2:0] PT_RETIRE     = 3'd4;
  localparam logic [2:0] PT_UNFENCE    = 3'd5;
  localparam logic [2:0] PT_DRAIN      = 3'd7;

  // pending-table entry states
  localparam logic [1:0] PS_HOLD      = 2'd0;
  localparam logic [1:0] PS_SPLIT     = 2'd1;
  localparam logic [1:0] PS_MERGE     = 2'd2;
  localparam logic [1:0] PS_COMMITTED = 2'd3;

  // AXI4-Lite register map (byte addresses)
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_L1_BASE_LO  = 12'h014;
  localparam logic [11:0] REG_L1_BASE_HI  = 12'h018;
  localparam logic [11:0] REG_FRAME_PUSH  = 12'h020;
  localparam logic [11:0] REG_MERGE       = 12'h024;
  localparam logic [11:0] REG_ECC_INJECT  = 12'h028;
  localparam logic [11:0] REG_ECC_SINGLE  = 12'h02C;
  localparam logic [11:0] REG_ECC_DOUBLE  = 12'h030;
  localparam logic [11:0] REG_READ_ERRORS = 12'h034;
  localparam logic [11:0] REG_FAILED_PAGE = 12'h038;
  localparam logic [31:0] ID_VALUE        = 32'h524D_4501;

  // bank selection: XOR fold of the page number into two bits
  function automatic logic [BANK_W-1:0] bank_of(input logic [PAGE_W-1:0] page);
    logic [BANK_W-1:0] fold;
    fold = '0;
    for (int i = 0; i < PAGE_W; i += BANK_W)
      fold ^= page[i +: BANK_W];
    return fold;
  endfunction

endpackage
