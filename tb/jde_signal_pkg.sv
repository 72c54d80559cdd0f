package jde_signal_pkg;

  typedef struct {
    real time_at;
    real from;
    real to;
  } edge_t;

  class jde_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E3779B97F4A7C15 ^ seed;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    // xorshift64*
    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      return int'(next() >> 33) % limit;
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function real gaussian();
      real first = uniform();
      real second = uniform();
      if (first < 1.0e-12)
        first = 1.0e-12;
      return $sqrt(-2.0 * $ln(first)) * $cos(6.283185307179586 * second);
    endfunction
  endclass

  // piecewise-linear PAM4 waveform sampled 64 times a frame
  class jde_signal;
    real level[4];
    real rise;
    real ui;
    real jitter;
    real offset;
    bit random_on;
    bit quiet;
    int symbol;
    real next_boundary;
    real base;
    edge_t edges[$];
    longint next_sample;
    jde_random random;
    longint edge_count;
    int pattern[$];
    real step_at;
    real step_by;

    function new(longint seed);
      random = new(seed);
      level = '{128.0, 384.0, 640.0, 896.0};
      rise = 1.5;
      ui = 64.0 / 14.1;
      jitter = 0.0;
      offset = 0.0;
      random_on = 0;
      quiet = 1;
      symbol = 0;
      base = level[0];
      next_boundary = 0.0;
      next_sample = 0;
      edge_count = 0;
      step_at = 1.0e30;
      step_by = 0.0;
    endfunction

    function real settled();
      real value = base;
      foreach (edges[index])
        value += edges[index].to - edges[index].from;
      return value;
    endfunction

    // an edge to a value, centred at a time in samples
    function void add_edge(real time_at, real to);
      edge_t item;
      item.time_at = time_at;
      item.from = settled();
      item.to = to;
      if (item.to != item.from) begin
        edges.push_back(item);
        edge_count++;
      end
    endfunction

    // symbol clock from this time on
    function void start_symbols(real first_boundary, real period);
      ui = period;
      next_boundary = first_boundary;
      random_on = 1;
    endfunction

    function void stop_symbols();
      random_on = 0;
    endfunction

    function int next_symbol();
      if (pattern.size() > 0) begin
        int value = pattern.pop_front();
        pattern.push_back(value);
        return value;
      end
      if (quiet)
        return symbol;
      return random.below(4);
    endfunction

    function void generate_edges(real horizon);
      while (random_on && next_boundary < horizon) begin
        int value = next_symbol();
        real shift = jitter * random.gaussian();
        if (next_boundary >= step_at) begin
          offset += step_by;
          step_at = 1.0e30;
        end
        if (shift > ui / 4)
          shift = ui / 4;
        if (shift < -ui / 4)
          shift = -ui / 4;
        if (value != symbol)
          add_edge(next_boundary + offset + shift, level[value]);
        symbol = value;
        next_boundary += ui;
      end
    endfunction

    function int sample_at(real time_at);
      real value = base;
      int code;
      foreach (edges[index]) begin
        real start = edges[index].time_at - rise / 2;
        if (time_at > start) begin
          real part = (time_at - start) / rise;
          if (part > 1.0)
            part = 1.0;
          value += (edges[index].to - edges[index].from) * part;
        end
      end
      code = $rtoi(value + 0.5);
      if (code < 0)
        code = 0;
      if (code > 1023)
        code = 1023;
      return code;
    endfunction

    function void frame(output int samples[64]);
      real first = real'(next_sample);
      generate_edges(first + 64.0 + rise + 2.0);
      for (int i = 0; i < 64; i++)
        samples[i] = sample_at(first + i);
      next_sample += 64;
      while (edges.size() > 0 && edges[0].time_at + rise / 2 <= real'(next_sample) - 1.0) begin
        base += edges[0].to - edges[0].from;
        void'(edges.pop_front());
      end
    endfunction
  endclass

endpackage
