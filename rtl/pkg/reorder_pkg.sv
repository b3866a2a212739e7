// ============================================================================
// reorder_pkg.sv : sizes and formats shared by both levels
// ============================================================================
package reorder_pkg;

  // Size parameter
  localparam int WINDOW_BANKS = 8;
  localparam int BANK_BITS    = $clog2(WINDOW_BANKS);

  // Window
  localparam int STACKS        = 4;
  localparam int CONTEXTS      = 32;
  localparam int CONTEXT_BITS  = 5;
  localparam int WINDOW_DEPTH  = 16;
  localparam int CSEQ_BITS     = 6;
  localparam int SSEQ_BITS     = 8;
  localparam int EPOCH_BITS    = 2;
  localparam int HEADER_MACROS = 2;

  // Landing of a bank: data slots, freed at the bank write, and entries that keep
  // the descriptor until the retire. Each has a pull credit of its own.
  localparam int DATA_SLOTS      = 16 / WINDOW_BANKS;
  localparam int SLOT_BITS       = $clog2(DATA_SLOTS);
  localparam int LANDING_ENTRIES = 64 / WINDOW_BANKS;
  localparam int ENTRY_BITS      = $clog2(LANDING_ENTRIES);

  // Staging registers of a partition, one a bank, each taking a cell of any bank
  localparam int STAGING_REGISTERS = WINDOW_BANKS;
  localparam int STAGING_BITS      = $clog2(STAGING_REGISTERS);

  // Steps of elastic buffer fill, in beats, by which a bank ranks the partitions
  localparam int PULL_FILL_STEP = 16;

  // Stack port beat
  localparam int BEAT_DATA_BITS   = 128;
  localparam int BEAT_CHECK_BITS  = 16;
  localparam int BEAT_HEADER_BITS = 16;
  localparam int BEATS_PER_CELL   = 4;

  // Cell inside the block
  localparam int DATA_BITS       = 512;
  localparam int DESCRIPTOR_BITS = 32;
  localparam int CELL_BITS       = DATA_BITS + DESCRIPTOR_BITS;
  localparam int CRC_BITS        = 32;
  localparam int EGRESS_BITS     = CELL_BITS + CRC_BITS;

  // Partition cell bus, two transfers a cell
  localparam int CELL_BUS_BITS = 288;

  // Scan chains: stack and core domain in each partition, then core and hclk at the top
  localparam int CHANNEL_CHAINS = 2;
  localparam int TOP_CHAINS     = STACKS * CHANNEL_CHAINS + 2;

  // Descriptor fields
  typedef struct packed {
    logic [2:0]              traffic_class;
    logic                    last_cell;
    logic                    first_cell;
    logic [5:0]              byte_count;
    logic [SSEQ_BITS-1:0]    sseq;
    logic [EPOCH_BITS-1:0]   epoch;
    logic [CSEQ_BITS-1:0]    cseq;
    logic [CONTEXT_BITS-1:0] context_id;
  } descriptor_t;

endpackage
