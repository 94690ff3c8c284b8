// ===========================================================================
// tdec_pkg.sv : shared widths and constants
// ===========================================================================

package tdec_pkg;

    // Frame and sub-blocks
    localparam int FRAME_STEPS      = 1024;
    localparam int SUB_BLOCKS       = 4;
    localparam int SUB_BLOCK_STEPS  = 256;
    localparam int WINDOW_STEPS     = 16;
    localparam int WINDOWS          = SUB_BLOCK_STEPS / WINDOW_STEPS;
    localparam int FRAME_WORDS      = 128;

    // Number formats
    localparam int SYMBOL_METRIC_BITS = 4;
    localparam int PAIR_SUM_BITS      = 5;
    localparam int SUBSET_METRIC_BITS = 5;
    localparam int INDEX_BITS         = 3;
    localparam int EXTRINSIC_BITS     = 6;
    localparam int BRANCH_BITS        = 7;
    localparam int STATE_METRIC_BITS  = 10;

    // Trellis sizes
    localparam int INNER_STATES = 8;
    localparam int OUTER_STATES = 4;

    // Known start state cost of every other state
    localparam int KNOWN_START_COST = 128;

    localparam int STATE_VECTOR_BITS = INNER_STATES * STATE_METRIC_BITS;

    // Window buffer entries
    localparam int INNER_ENTRY_BITS  = (INNER_STATES - 1) * (STATE_METRIC_BITS - 1)
                                     + INNER_STATES * SUBSET_METRIC_BITS
                                     + INNER_STATES * INDEX_BITS + 4 * EXTRINSIC_BITS;
    localparam int OUTER_ENTRY_BITS  = OUTER_STATES * (EXTRINSIC_BITS + STATE_METRIC_BITS);
    localparam int WINDOW_ENTRY_BITS = (INNER_ENTRY_BITS > OUTER_ENTRY_BITS) ? INNER_ENTRY_BITS
                                                                             : OUTER_ENTRY_BITS;

endpackage
