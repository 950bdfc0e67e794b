// ============================================================================
// l4lb_pkg.sv : shared sizes, packet kinds and result flags
// ============================================================================

package l4lb_pkg;

  // Sizes
  localparam int WAYS          = 16;
  localparam int WAY_MACROS    = WAYS / 4;
  localparam int SETS          = 256;
  localparam int PENDING       = 8;
  localparam int VIPS          = 128;
  localparam int DIGEST_W      = 24;
  localparam int VERSION_W     = 6;
  localparam int INDEX_W       = 14;
  localparam int DESC_W        = 384;
  localparam int RESULT_W      = 160;
  localparam int FLAGS_W       = 10;

  // Scan chains
  localparam int BANK_CHAINS   = 4;
  localparam int POOL_CHAINS   = 5;
  localparam int TOP_CHAINS    = 8;
  localparam int SCAN_CHAINS   = TOP_CHAINS + 4 * BANK_CHAINS + POOL_CHAINS;

  // Packet kinds
  localparam logic [3:0] KIND_LOOKUP       = 4'd0;
  localparam logic [3:0] KIND_POOL_WRITE   = 4'd1;
  localparam logic [3:0] KIND_MEMBER_WRITE = 4'd2;
  localparam logic [3:0] KIND_AGING_SET    = 4'd3;
  localparam logic [3:0] KIND_UPDATE_BEGIN = 4'd4;
  localparam logic [3:0] KIND_UPDATE_COMMIT= 4'd5;
  localparam logic [3:0] KIND_UPDATE_END   = 4'd6;
  localparam logic [3:0] KIND_STATUS_READ  = 4'd7;

  // Result flag bits
  localparam int FLAG_HIT         = 0;
  localparam int FLAG_INSERTED    = 1;
  localparam int FLAG_SLOW_PATH   = 2;
  localparam int FLAG_NO_BACKEND  = 3;
  localparam int FLAG_STALE       = 4;
  localparam int FLAG_OLD_VERSION = 5;
  localparam int FLAG_CONFIG      = 6;
  localparam int FLAG_REFUSED     = 7;
  localparam int FLAG_UNKNOWN     = 8;

  // VIP states
  localparam logic [1:0] STATE_NORMAL  = 2'd0;
  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_TRANSIT = 2'd2;

  // Hash polynomials
  localparam logic [31:0] CRC_A_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_B_POLY = 32'h1EDC6F41;

endpackage
