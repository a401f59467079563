// Shared sizes and word formats of the posting index builder.
package pib_pkg;

  // RECORDS AND HASH
  localparam int KEY_W     = 64;
  localparam int OFF_W     = 32;
  localparam int IDX_W     = 8;
  localparam int HASH_W    = 19;
  localparam int SLICES    = 8;
  localparam int SEED_BITS = KEY_W * HASH_W;
  localparam int SEED_WORDS = (SEED_BITS + 31) / 32;

  // SLICE CAPACITY
  localparam int BUCKETS     = 256;
  localparam int MAX_KEYS    = 128;
  localparam int MAX_BLOCKS  = 128;
  localparam int MAX_OFFSETS = 1024;
  localparam int BLOCK_OFFS  = 8;
  localparam int STASH_SLOTS = 8;
  localparam int QUEUE_DEPTH = 16;

  // POSTING WORDS
  localparam int POST_W      = 128;
  localparam int PST_CREDITS = 3;

  // TRAILER FLAGS
  localparam int FLAG_KEY_DROP   = 0;
  localparam int FLAG_OFF_DROP   = 1;
  localparam int FLAG_STASH_DROP = 2;
  localparam int FLAG_QUEUE_DROP = 3;
  localparam int FLAG_RESET      = 4;

endpackage
