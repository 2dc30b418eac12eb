// ==============================================================
// mrt_pkg.sv  shared sizes of Altona-MRT
// ==============================================================

package mrt_pkg;

  // Partitions and partition queue
  localparam int NUM_CHAN    = 8;
  localparam int QUEUE_DEPTH = 28;

  // Credits on the partition west port
  localparam int WD_BUFFERS  = 3;
  localparam int CPL_CREDITS = 2;
  localparam int ERR_CREDITS = 2;

  // Link credits
  localparam int REQ_CREDITS = 8;
  localparam int RWD_CREDITS = 8;

  // Tables
  localparam int TAGS      = 512;
  localparam int TAG_W     = 9;
  localparam int ROB_SLOTS = 128;
  localparam int SLOT_W    = 7;
  localparam int WLINES    = 64;
  localparam int WLINE_W   = 6;
  localparam int IDS       = 32;
  localparam int ID_W      = 5;

  // Address and data widths
  localparam int HPA_LINE_W  = 46;
  localparam int CHAN_ADDR_W = 31;
  localparam int DPA_W       = 40;
  localparam int HOST_TAG_W  = 16;
  localparam int LINE_W      = 512;
  localparam int BEAT_W      = 256;

  // Request opcodes
  localparam logic [2:0] REQ_MEM_RD      = 3'd0;
  localparam logic [2:0] REQ_MEM_RD_DATA = 3'd1;
  localparam logic [2:0] REQ_CFG_WR      = 3'd7;

  // Write opcodes
  localparam logic [1:0] RWD_MEM_WR     = 2'd0;
  localparam logic [1:0] RWD_MEM_WR_PTL = 2'd1;

  // Error record codes
  localparam logic [3:0] ERR_READ_MISS      = 4'd1;
  localparam logic [3:0] ERR_WRITE_MISS     = 4'd2;
  localparam logic [3:0] ERR_PARTIAL_WRITE  = 4'd3;
  localparam logic [3:0] ERR_RESERVED_OP    = 4'd4;
  localparam logic [3:0] ERR_ID_NOT_IN_USE  = 4'd5;
  localparam logic [3:0] ERR_WRITE_FLUSHED  = 4'd6;
  localparam logic [3:0] ERR_KIND_MISMATCH  = 4'd9;
  localparam logic [3:0] ERR_READ_POISON    = 4'd10;
  localparam logic [3:0] ERR_RECORDS_LOST   = 4'd15;

  // Partition error kinds
  localparam logic [2:0] PERR_ID_NOT_IN_USE = 3'b001;
  localparam logic [2:0] PERR_KIND_MISMATCH = 3'b010;
  localparam logic [2:0] PERR_READ_POISON   = 3'b100;

endpackage
