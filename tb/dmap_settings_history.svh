// Noise scales and priors that a frame starting at a given time may use
class dmap_settings_history;

  typedef struct {
    real first_ns;
    real last_ns;
    settings_t settings;
  } commit_t;

  settings_t base;
  commit_t commits [$];

  function new();
    base = DEFAULT_SETTINGS;
  endfunction

  function void restart(settings_t settings);
    base = settings;
    commits.delete();
  endfunction

  function void add(real first_ns, real last_ns, settings_t settings);
    commit_t entry;
    entry.first_ns = first_ns;
    entry.last_ns = last_ns;
    entry.settings = settings;
    commits.push_back(entry);
  endfunction

  // Times must not decrease from one call to the next
  function void candidates(real now_ns, ref settings_t result [$]);
    while (commits.size() > 0 && now_ns >= commits[0].last_ns + COMMIT_LANDING_NS) begin
      base = commits[0].settings;
      void'(commits.pop_front());
    end
    result.delete();
    result.push_back(base);
    foreach (commits[i]) begin
      bit known;
      known = 0;
      foreach (result[j]) begin
        if (result[j] == commits[i].settings) known = 1;
      end
      if (now_ns >= commits[i].first_ns && !known) begin
        result.push_back(commits[i].settings);
      end
    end
  endfunction

endclass
