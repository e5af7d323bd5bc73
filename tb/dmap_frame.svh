// One input frame as the scoreboard follows it
class dmap_frame;

  int number;
  int slot;
  bit stored;
  int beats;
  int start_edge;
  int complete_edge;
  settings_t candidates [$];
  bit [7:0] alive;
  permutation_t permutation;
  logic [511:0] samples [64];
  logic [767:0] amp_seen [64];
  logic [767:0] given_posterior [64];
  bit has_given_posterior;

  function new(int number, settings_t choices [$]);
    this.number = number;
    candidates = choices;
    alive = '0;
    foreach (choices[i]) alive[i] = 1'b1;
    beats = 0;
    stored = 0;
    has_given_posterior = 0;
  endfunction

endclass
