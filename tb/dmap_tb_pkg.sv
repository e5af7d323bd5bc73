// Reference models, scoreboard and stimulus classes of the dmap testbench
package dmap_tb_pkg;

  typedef struct packed {
    logic [7:0]  noise_x;
    logic [7:0]  noise_y;
    logic [31:0] prior;
  } settings_t;

  typedef struct packed {
    logic [5:0] stride;
    logic [5:0] offset;
  } permutation_t;

  localparam settings_t DEFAULT_SETTINGS = '{noise_x: 8'h20, noise_y: 8'h20, prior: 32'h0};
  localparam permutation_t DEFAULT_PERMUTATION = '{stride: 6'd1, offset: 6'd0};

  // Timing rules of the specification
  localparam int AMP_LATENCY = 7;
  localparam int DUE_DELAY = 103;
  localparam int LATE_LIMIT = 22;
  localparam int SIGN_DELAY = 12;
  localparam real COMMIT_LANDING_NS = 60.0;
  localparam real SNAPSHOT_AGE_NS = 256.0;
  localparam int RESET_CLK_EDGES = 95;
  localparam int RESET_RING_EDGES = 8;
  localparam real OPENING_NS = 56.0;
  localparam real BOTH_OPENING_NS = 120.0;

  // A transfer still waiting when the clk reset ends is answered without configuring the clk
  // side, and the reload follows it. Such a transfer comes from a COMMIT sampled from 24 ring
  // cycles before rst_n falls until the ring side sees the clk side unconfigured. Through five
  // crossings, each with its extra edge, the design opens within 93 ns.
  localparam real TRANSFER_SPAN_NS = 200.0;
  localparam real TRANSFER_START_NS = 40.0;
  localparam real TRANSFER_OPENING_NS = 96.0;

  typedef enum int {NODE_HELD, NODE_DISCARD, NODE_IDLE, NODE_ADDRESS, NODE_DATA, NODE_END} node_state_t;
  typedef enum int {POSTERIOR_RANDOM, POSTERIOR_ECHO, POSTERIOR_DECIDED, POSTERIOR_GIVEN} posterior_kind_t;

  `include "tb/dmap_arith.svh"
  `include "tb/dmap_settings_history.svh"
  `include "tb/dmap_frame.svh"
  `include "tb/dmap_entry.svh"
  `include "tb/dmap_expectation.svh"
  `include "tb/dmap_predictor.svh"
  `include "tb/dmap_fec.svh"
  `include "tb/dmap_stimulus.svh"
  `include "tb/ring_node.svh"
  `include "tb/ring_memory_node.svh"
  `include "tb/dmap_registers.svh"

endpackage
