package prach_stimulus_pkg;

  localparam int N = 139;
  localparam real PI = 3.14159265358979323846;

  typedef struct packed {
    logic [31:0] data;
    logic [7:0]  user;
    logic        last;
  } beat_t;

  typedef struct {
    int root;
    int shift;
    int advance;
    int amplitude;
    real phase [2];
  } preamble_t;

  // xorshift, so that every simulator draws the same stimulus
  class prach_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B9 + 32'h6A09E667;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class beat_list;
    beat_t beats [$];
  endclass

  class occasion;
    int cell_id;
    int lengths [$];
    int noise;
    preamble_t preambles [$];
    int first_repetition;
    beat_list stream;

    function new(int cell_id, int repetitions, int noise);
      this.cell_id = cell_id;
      this.noise = noise;
      first_repetition = 0;
      for (int r = 0; r < repetitions; r++)
        lengths.push_back(N);
      stream = new();
    endfunction

    function void add_preamble(prach_random rng, int root, int shift, int advance, int amplitude);
      preamble_t preamble;
      preamble.root = root;
      preamble.shift = shift;
      preamble.advance = advance;
      preamble.amplitude = amplitude;
      preamble.phase[0] = 2.0 * PI * rng.range(0, 999) / 1000.0;
      preamble.phase[1] = 2.0 * PI * rng.range(0, 999) / 1000.0;
      preambles.push_back(preamble);
    endfunction

    static function logic [15:0] clip(int value);
      if (value > 2047)
        value = 2047;
      if (value < -2048)
        value = -2048;
      return 16'(value);
    endfunction

    // sample n of one antenna is x_u(n + shift - advance), turned by the antenna's phase
    function logic [31:0] sample(prach_random rng, int n, int antenna);
      real sum_i = 0.0;
      real sum_q = 0.0;
      foreach (preambles[k]) begin
        int u = preambles[k].root % N;
        int m = ((n + preambles[k].shift - preambles[k].advance) % N + N) % N;
        int p = (u * m * (m + 1) / 2) % N;
        real angle = preambles[k].phase[antenna] - 2.0 * PI * p / N;
        sum_i += preambles[k].amplitude * $cos(angle);
        sum_q += preambles[k].amplitude * $sin(angle);
      end
      return {clip(int'(sum_q) + rng.range(-noise, noise)), clip(int'(sum_i) + rng.range(-noise, noise))};
    endfunction

    function void build(prach_random rng);
      stream.beats.delete();
      foreach (lengths[r])
        for (int n = 0; n < lengths[r]; n++)
          for (int antenna = 0; antenna < 2; antenna++) begin
            beat_t b;
            b.data = sample(rng, n, antenna);
            b.user = {4'(first_repetition + r), 1'(antenna), 3'(cell_id)};
            b.last = 0;
            stream.beats.push_back(b);
          end
      stream.beats[$].last = 1;
    endfunction
  endclass

  // interleaves cells beat by beat, drawing each cell in proportion to what it has left
  function automatic void merge(prach_random rng, beat_list lists [$], beat_list result);
    int left [$];
    int next [$];
    int total = 0;
    foreach (lists[k]) begin
      left.push_back(lists[k].beats.size());
      next.push_back(0);
      total += lists[k].beats.size();
    end
    while (total > 0) begin
      int pick = rng.range(0, total - 1);
      int k = 0;
      while (pick >= left[k]) begin
        pick -= left[k];
        k++;
      end
      result.beats.push_back(lists[k].beats[next[k]]);
      next[k]++;
      left[k]--;
      total--;
    end
  endfunction

endpackage
