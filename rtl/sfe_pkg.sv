// ============================================================================
// sfe_pkg.sv : field layouts, sizes and hash of the wait engine
// ============================================================================

package sfe_pkg;

  // Sizes
  localparam int BANKS        = 8;
  localparam int BANK_BITS    = 3;
  localparam int BUCKETS      = 64;
  localparam int BUCKET_BITS  = $clog2(BUCKETS);
  localparam int ENTRIES      = 128;
  localparam int ENTRY_BITS   = 7;
  localparam int WAIT_PORTS   = 4;
  localparam int RELEASE_PORTS = 2;
  localparam int WAKE_PORTS   = 2;
  localparam int RRB_DEPTH    = 16;
  localparam int SEQ_BITS     = 5;
  localparam int ADDR_BITS    = 44;
  localparam int QUEUE_BITS   = 16;
  localparam int VALUE_BITS   = 64;
  localparam int PARK_BITS    = 72;

  // Predicate codes: memory value OP compare value
  localparam logic [2:0] PRED_EQ = 3'd0;
  localparam logic [2:0] PRED_NE = 3'd1;
  localparam logic [2:0] PRED_GT = 3'd2;
  localparam logic [2:0] PRED_GE = 3'd3;
  localparam logic [2:0] PRED_LT = 3'd4;
  localparam logic [2:0] PRED_LE = 3'd5;

  // Wait channel data (128 bits)
  localparam int WAIT_ADDR_LSB  = 0;
  localparam int WAIT_VALUE_LSB = 44;
  localparam int WAIT_PRED_LSB  = 108;
  localparam int WAIT_SIZE_BIT  = 111;
  localparam int WAIT_QUEUE_LSB = 112;

  // Release channel data (128 bits)
  localparam int REL_ADDR_LSB  = 0;
  localparam int REL_VALUE_LSB = 64;

  // Park bus, beat 0
  localparam int PARK0_ADDR_LSB    = 0;
  localparam int PARK0_QUEUE_LSB   = 44;
  localparam int PARK0_PRED_LSB    = 60;
  localparam int PARK0_SIZE_BIT    = 63;
  localparam int PARK0_CHANNEL_LSB = 64;

  // Park bus, beat 1
  localparam int PARK1_VALUE_LSB = 0;
  localparam int PARK1_STAMP_LSB = 64;

  // Register map (byte addresses)
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_CLEAR       = 12'h00C;
  localparam logic [11:0] REG_WAITS       = 12'h010;
  localparam logic [11:0] REG_RELEASES    = 12'h014;
  localparam logic [11:0] REG_WAKES       = 12'h018;
  localparam logic [11:0] REG_RETRIES     = 12'h01C;
  localparam logic [11:0] REG_OCCUPANCY   = 12'h020;
  localparam logic [11:0] REG_STALLS      = 12'h040;
  localparam logic [31:0] ID_VALUE        = 32'h5FE0_0100;

  // Bank and bucket hash: XOR fold of byte address bits 45 to 3
  // The fold is 3 + log2(buckets) bits wide. A bank with its own bucket count passes that width.
  localparam int FOLD_BITS     = BANK_BITS + BUCKET_BITS;
  localparam int FOLD_BITS_MAX = BANK_BITS + 7;

  function automatic logic [FOLD_BITS_MAX-1:0] fold(input logic [ADDR_BITS-1:0] addr,
                                                    input int width);
    logic [FOLD_BITS_MAX-1:0] result;
    result = '0;
    for (int bit_index = 1; bit_index < ADDR_BITS; bit_index++) begin
      result[(bit_index - 1) % width] ^= addr[bit_index];
    end
    return result;
  endfunction

  function automatic logic [BANK_BITS-1:0] bank_of(input logic [ADDR_BITS-1:0] addr);
    return BANK_BITS'(fold(addr, FOLD_BITS));
  endfunction

  function automatic logic [BUCKET_BITS-1:0] bucket_of(input logic [ADDR_BITS-1:0] addr);
    return BUCKET_BITS'(fold(addr, FOLD_BITS) >> BANK_BITS);
  endfunction

endpackage
