// Reference model of the levels and scoreboard of the testbench
package cerise_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CONTROL  = 12'h004;
  localparam logic [11:0] REG_STEP_Y   = 12'h008;
  localparam logic [11:0] REG_STEP_U   = 12'h00C;
  localparam logic [11:0] REG_STEP_V   = 12'h010;
  localparam logic [11:0] REG_DEADZONE = 12'h014;
  localparam logic [11:0] REG_LAMBDA   = 12'h018;
  localparam logic [11:0] REG_DSHIFT   = 12'h01C;
  localparam logic [11:0] REG_COMMIT   = 12'h020;
  localparam logic [11:0] REG_STATUS   = 12'h024;

  // Field order of a configuration word, as in the register map
  localparam int FIELD_CONTROL  = 0;
  localparam int FIELD_STEP_Y   = 1;
  localparam int FIELD_STEP_U   = 2;
  localparam int FIELD_STEP_V   = 3;
  localparam int FIELD_DEADZONE = 4;
  localparam int FIELD_LAMBDA   = 5;
  localparam int FIELD_DSHIFT   = 6;
  localparam int FIELDS         = 7;

  localparam int LANES = 4;
  localparam int LENGTHS = 144;
  localparam int TILE_LIMIT = 2048;
  localparam int LATENCY_LIMIT = 56;

  // A ready coder sees a full bank's first beat within this many cycles
  localparam int START_LIMIT = 16;

  // A set whose last beat is taken in cycle c is used by a tile whose first
  // unit is taken in cycle c - 5 or later (c - 6 in final, one stage more).
  // Near that point the general model accepts either set; the tables run
  // checks the exact cycle. A set that completes deep in a bank hold counts
  // two write-side steps earlier, so a first unit that the hold keeps one
  // step in front of the table read uses it, and there the rule is exact.
  localparam int SWAP_LEAD = 5;
  localparam int SWAP_WINDOW = 3;
  localparam int HOLD_CREDIT = 2;

  // Write-side steps around a tile's own steps where the model cannot tell
  // whether the tile is in the rate lookup and trellis
  localparam int BUSY_MARGIN = 2;

  // A committed word needs two handshakes between the clocks, well under this
  localparam real CROSSING_GUARD_NS = 300.0;

  typedef logic [31:0] configuration_t [FIELDS];

  typedef struct {
    int     set_id;
    longint write_side;
    longint cycle;
    longint start_write_side;
    longint start_cycle;
  } completion_t;

  class rate_set;
    int id;
    int lengths[LENGTHS];
    int value_value[48];
    int value_zero[48];
    int zero_run[48];

    function void derive(int entries);
      int largest;
      for (int state = 0; state < 2; state++) begin
        for (int i = 0; i < entries - 1; i++) begin
          if (state == 0) value_value[i] = lengths[i];
          else value_zero[i] = lengths[48 + i];
        end
        largest = 0;
        for (int i = entries - 1; i < 48; i++) begin
          if (lengths[48 * state + i] > largest) largest = lengths[48 * state + i];
        end
        if (state == 0) value_value[entries - 1] = largest;
        else value_zero[entries - 1] = largest;
      end

      zero_run[0] = lengths[96];
      for (int i = 1; i < entries - 1; i++) zero_run[i] = lengths[96 + i] - lengths[96 + i - 1];
      largest = 0;
      for (int i = entries - 1; i < 48; i++) begin
        if (lengths[96 + i] > largest) largest = lengths[96 + i];
      end
      zero_run[entries - 1] = largest - lengths[96 + entries - 2];
    endfunction
  endclass

  class candidate_t;
    int  set_id;
    bit  alive;
    byte levels[];
  endclass

  class tile_t;
    int             index;
    int             component;
    configuration_t setup;
    int             units;
    bit             closed;
    longint         first_write_side;
    longint         last_write_side;
    longint         close_cycle;
    longint         accept_cycle[$];
    int             coefficient[LANES][$];
    bit             has_vector;
    int             vector_level[LANES][$];
    bit             computed[LANES];
    candidate_t     candidates[LANES][$];
    bit             failed[LANES];
    bit             vector_failed[LANES];
    longint         read_done_cycle[LANES];
    longint         full_cycle[LANES];
    longint         first_word_cycle[LANES];

    function int words();
      return (units + 7) / 8;
    endfunction
  endclass

  // Code lengths: realistic prefix-code shapes, uniform, or the extremes 0 and 63
  localparam int LENGTHS_REALISTIC = 0;
  localparam int LENGTHS_UNIFORM = 1;
  localparam int LENGTHS_EXTREME = 2;
  localparam int LENGTHS_NONMONOTONE = 3;
  localparam int LENGTHS_BOUND = 4;

  // Coefficients
  localparam int DATA_REALISTIC = 0;
  localparam int DATA_UNIFORM = 1;
  localparam int DATA_LARGE = 2;
  localparam int DATA_BOUND = 3;
  localparam int DATA_DRIFT = 4;
  localparam int DATA_MODERATE = 5;

  // Run state
  bit     checking = 0;
  int     revision = 1;
  int     rate_entries = 32;
  int     fails = 0;
  longint cycle = 0;
  longint write_side = 0;
  string  test_name = "";

  // Tiles since the clk reset, shared by the lanes
  tile_t tiles[$];
  tile_t open_tile;
  int    tile_count;
  int    previous_component;
  bit    first_after_reset;
  int    read_tile[LANES];
  int    read_beat_index[LANES];
  int    write_tile[LANES];
  int    write_word[LANES];

  // Configuration on both sides of the crossing
  configuration_t fields;
  configuration_t committed;
  configuration_t applied;
  configuration_t held;
  bit             have_applied;
  bit             held_valid;
  real            held_ready_ns;
  real            word_event_ns;
  real            previous_word_event_ns;
  int             applied_count;
  int             words_sent;

  // Sticky status
  bit [3:0] frame_errors;
  bit [3:0] load_errors;

  // Rate sets, with the first beat of every load and whether the write side
  // moved in each cycle
  rate_set     sets[int];
  int          next_set_id = 0;
  completion_t completions[LANES][$];
  completion_t set_starts[LANES][$];
  bit          set_used[LANES][int];
  int          drop_known[LANES][int];
  bit          moved_history[$];

  // Coder models, one per lane
  typedef struct {
    int     set_id;
    int     beats;
    longint release_units;
  } set_request_t;

  set_request_t set_requests[LANES][$];
  bit     coder_abort[LANES];
  bit     coder_hold[LANES];
  bit     coder_sequential[LANES];
  int     coder_ready_percent[LANES];
  int     coder_ready_period[LANES];
  int     coder_pause_per_mille[LANES];
  int     coder_pause_min[LANES];
  int     coder_pause_max[LANES];
  int     coder_gap_percent[LANES];
  bit     coder_pause_every_beat[LANES];
  int     coder_auto_kind[LANES];
  int     coder_sets_done[LANES];
  int     coder_sets_requested[LANES];
  longint coder_unready_cycle[LANES];

  // AHB-Lite transfers
  typedef struct {
    bit          select;
    logic [11:0] address;
    logic [1:0]  transfer;
    bit          write;
    logic [2:0]  size;
    logic [31:0] write_data;
    bit          expect_error;
    logic [31:0] read_data;
    bit          error;
    bit          allow_waits;
    int          waits;
  } transfer_t;

  // Transform source; a unit may wait a number of cycles before it is offered
  typedef struct {
    int coefficient[LANES];
    bit start;
    bit last;
    int component;
    int delay;
  } unit_t;

  unit_t  unit_queue[$];
  bit     source_flush;
  int     source_load_percent = 100;
  int     source_drop_percent = 0;
  longint units_accepted = 0;
  bit     scramble_components;

  // Directed vectors
  bit vector_mode;
  int vector_index;
  int vector_levels[$];

  // Figures
  bit     measure_latency;
  int     latency_max;
  int     drain_max;
  int     start_max;
  longint beats_checked;
  longint words_checked;
  longint tiles_checked;
  longint compare_spread_max;

  // Static methods, so that the simulator builds each of them once
  class bench;

    static function void fail(string what);
      fails++;
      if (fails <= 40) $display("BENCH FAIL %s: %s (cycle %0d, %0.1f ns)", test_name, what, cycle, $realtime);
      if (fails == 40) $display("BENCH FAIL %s: further misses are counted but not printed", test_name);
    endfunction

    static function void note(string what);
      $display("NOTE %s: %s", test_name, what);
    endfunction

    static function string lane_name(int lane);
      case (lane)
        0: return "A";
        1: return "H";
        2: return "V";
        default: return "D";
      endcase
    endfunction

    static function void initialize();
      fails = 0;
      cycle = 0;
      write_side = 0;
      checking = 0;
      fields = default_configuration();
      committed = fields;
      applied = fields;
      held = fields;
      held_valid = 0;
      held_ready_ns = 0.0;
      word_event_ns = -1.0e6;
      previous_word_event_ns = -2.0e6;
      words_sent = 0;
      next_set_id = 0;
      vector_mode = 0;
      vector_index = 0;
      measure_latency = 0;
      latency_max = 0;
      drain_max = 0;
      start_max = 0;
      beats_checked = 0;
      words_checked = 0;
      tiles_checked = 0;
      compare_spread_max = 0;
      source_flush = 0;
      source_load_percent = 100;
      source_drop_percent = 0;
      units_accepted = 0;
      unit_queue.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        set_requests[lane].delete();
        coder_abort[lane] = 0;
        coder_hold[lane] = 0;
        coder_sequential[lane] = 0;
        coder_ready_percent[lane] = 100;
        coder_pause_per_mille[lane] = 0;
        coder_pause_min[lane] = 0;
        coder_pause_max[lane] = 0;
        coder_gap_percent[lane] = 0;
        coder_pause_every_beat[lane] = 0;
        coder_auto_kind[lane] = -1;
        coder_sets_done[lane] = 0;
        coder_sets_requested[lane] = 0;
        coder_unready_cycle[lane] = 0;
      end
      clk_reset_asserted();
    endfunction

    // Registers

    static function configuration_t default_configuration();
      configuration_t word;
      word[FIELD_CONTROL] = 32'h1;
      word[FIELD_STEP_Y] = 32;
      word[FIELD_STEP_U] = 32;
      word[FIELD_STEP_V] = 32;
      word[FIELD_DEADZONE] = 16;
      word[FIELD_LAMBDA] = 16;
      word[FIELD_DSHIFT] = 32'h444;
      return word;
    endfunction

    static function logic [31:0] field_mask(int field);
      case (field)
        FIELD_CONTROL: return revision == 2 ? 32'h3 : 32'h1;
        FIELD_LAMBDA: return 32'hff;
        default: return 32'hfff;
      endcase
    endfunction

    static function int field_of(logic [11:0] address);
      if (address >= REG_CONTROL && address <= REG_DSHIFT && address[1:0] == 2'b00) return (address - REG_CONTROL) / 4;
      return -1;
    endfunction

    static function void word_event();
      previous_word_event_ns = word_event_ns;
      word_event_ns = $realtime;
      held_ready_ns = $realtime + CROSSING_GUARD_NS;
      words_sent++;
    endfunction

    static function void word_committed();
      committed = fields;
      held = committed;
      held_valid = 1;
      word_event();
    endfunction

    static function void register_written(logic [11:0] address, logic [31:0] data);
      int field = field_of(address);
      if (field >= 0) fields[field] = data & field_mask(field);
      if (address == REG_COMMIT) word_committed();
    endfunction

    static function logic [31:0] expected_register(logic [11:0] address);
      int field = field_of(address);
      if (field >= 0) return fields[field];
      if (address == REG_ID) return {24'h435244, 8'(revision)};
      return 32'h0;
    endfunction

    static function logic [31:0] expected_status();
      logic [31:0] status = '0;
      status[0] = held_valid;
      status[1] = held_valid;
      status[7:4] = load_errors;
      status[11:8] = frame_errors;
      status[23:16] = applied_count[7:0];
      return status;
    endfunction

    // Resets

    static function void clk_reset_asserted();
      tiles.delete();
      open_tile = null;
      tile_count = 0;
      previous_component = 0;
      first_after_reset = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        read_tile[lane] = 0;
        read_beat_index[lane] = 0;
        write_tile[lane] = 0;
        write_word[lane] = 0;
        completions[lane].delete();
        set_starts[lane].delete();
        drop_known[lane].delete();
      end
      have_applied = 0;
      held_valid = 0;
      applied_count = 0;
      frame_errors = '0;
      load_errors = '0;
    endfunction

    // The clk side raises word needed and hclk resends its committed word. The
    // first tile waits for a word, so only two different words in flight make
    // its configuration uncertain.
    static function void clk_reset_released();
      held = committed;
      held_valid = 1;
      words_sent++;
    endfunction

    static function void hclk_reset_asserted();
      fields = default_configuration();
      committed = fields;
    endfunction

    static function void hclk_reset_released();
      held = committed;
      held_valid = 1;
      word_event();
    endfunction

    // An hresetn with the request toggle high: clk takes the last word sent
    // again and holds it like any other word
    static function void word_taken_again(configuration_t word);
      held = word;
      held_valid = 1;
    endfunction

    // Rate sets

    static function int register_set(int lengths[LENGTHS]);
      rate_set set = new();
      set.id = next_set_id++;
      set.lengths = lengths;
      set.derive(rate_entries);
      sets[set.id] = set;
      return set.id;
    endfunction

    static function void set_completed(int lane, int set_id, bit whole);
      completion_t done;
      if (!whole) begin
        load_errors[lane] = 1;
        return;
      end
      done.set_id = set_id;
      done.write_side = write_side;
      done.cycle = cycle;
      done.start_write_side = write_side;
      done.start_cycle = cycle;
      if (set_starts[lane].size() > 0 && set_starts[lane][$].set_id == set_id) begin
        done.start_write_side = set_starts[lane][$].write_side;
        done.start_cycle = set_starts[lane][$].cycle;
      end
      completions[lane].push_back(done);
    endfunction

    static function void set_started(int lane, int set_id);
      completion_t start;
      start.set_id = set_id;
      start.write_side = write_side;
      start.cycle = cycle;
      set_starts[lane].push_back(start);
    endfunction

    static function void request_set(int lane, int set_id, int beats = LENGTHS, longint release_units = 0);
      set_request_t request;
      request.set_id = set_id;
      request.beats = beats;
      request.release_units = release_units;
      set_requests[lane].push_back(request);
      coder_sets_requested[lane]++;
    endfunction

    static function bit coders_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        if (coder_sets_done[lane] != coder_sets_requested[lane]) return 0;
      end
      return 1;
    endfunction

    static function int log2_floor(int value);
      int result = 0;
      while (value > 1) begin
        value = value >> 1;
        result++;
      end
      return result;
    endfunction

    static function int clip_length(int value);
      return value < 0 ? 0 : value > 63 ? 63 : value;
    endfunction

    static function int new_set(int kind);
      int lengths[LENGTHS];
      for (int i = 0; i < 48; i++) begin
        int n = i + 1;
        case (kind)
          LENGTHS_UNIFORM: begin
            lengths[i] = $urandom_range(63);
            lengths[48 + i] = $urandom_range(63);
            lengths[96 + i] = $urandom_range(63);
          end
          LENGTHS_EXTREME: begin
            lengths[i] = $urandom_range(3) == 0 ? 0 : 63;
            lengths[48 + i] = $urandom_range(3) == 0 ? 0 : 63;
            lengths[96 + i] = $urandom_range(1) == 0 ? 0 : 63;
          end
          LENGTHS_BOUND: begin
            lengths[i] = 0;
            lengths[48 + i] = 63;
            lengths[96 + i] = 63;
          end
          LENGTHS_NONMONOTONE: begin
            lengths[i] = clip_length(1 + 2 * log2_floor(n) + $urandom_range(2));
            lengths[48 + i] = clip_length(2 + 2 * log2_floor(n) + $urandom_range(2));
            lengths[96 + i] = clip_length(12 + $urandom_range(16) - 8 - (n % 3) * 3);
          end
          default: begin
            lengths[i] = clip_length(1 + 2 * log2_floor(n) + $urandom_range(1));
            lengths[48 + i] = clip_length(2 + 2 * log2_floor(n) + $urandom_range(1));
            lengths[96 + i] = clip_length(2 + log2_floor(n) + $urandom_range(2) - (n > 8 && $urandom_range(3) == 0 ? 2 : 0));
          end
        endcase
      end
      return register_set(lengths);
    endfunction

    static function int random_sign(int magnitude);
      if (magnitude > 8191) return -8192;
      return $urandom_range(1) ? -magnitude : magnitude;
    endfunction

    static function int coefficient_of(int kind, int lane, real activity);
      real scale;
      real uniform;
      int magnitude;
      case (kind)
        DATA_UNIFORM: return int'($urandom_range(16383)) - 8192;
        DATA_LARGE: begin
          case ($urandom_range(5))
            0: return 8191;
            1: return -8192;
            2: return -8191;
            3: return random_sign(2400);
            4: return random_sign(8000 + $urandom_range(191));
            default: return random_sign($urandom_range(4000));
          endcase
        end
        DATA_BOUND: begin
          if ($urandom_range(7) == 0) return random_sign($urandom_range(40));
          return random_sign(240 + $urandom_range(15));
        end
        DATA_MODERATE: return random_sign(12 + $urandom_range(18));
        default: begin
          scale = (lane == 0 ? 44.0 : lane == 3 ? 10.0 : 22.0) * activity;
          if ($urandom_range(99) < 25 + int'(20.0 / activity)) return 0;
          if ($urandom_range(999) == 0) return random_sign($urandom_range(6000));
          uniform = (real'($urandom_range(65535)) + 1.0) / 65537.0;
          magnitude = int'(-scale * $ln(uniform));
          return random_sign(magnitude > 8191 ? 8191 : magnitude);
        end
      endcase
    endfunction

    static function int find(string text, string pattern);
      for (int i = 0; i + pattern.len() <= text.len(); i++) begin
        if (text.substr(i, i + pattern.len() - 1) == pattern) return i;
      end
      return -1;
    endfunction

    // Framing, once for all lanes

    static function void open_new_tile(int component);
      tile_t tile = new();
      bit frame_start;

      if (component == 3) component = 2;
      frame_start = first_after_reset || (component == 0 && previous_component != 0);
      if (frame_start && held_valid) begin
        if ($realtime < held_ready_ns && !(first_after_reset && word_event_ns - previous_word_event_ns >= CROSSING_GUARD_NS))
          fail($sformatf("bench sequence: frame start within %0.0f ns of a configuration change", CROSSING_GUARD_NS));
        applied = held;
        have_applied = 1;
        held_valid = 0;
        applied_count++;
      end
      if (!have_applied) fail("a unit was accepted before the first configuration word arrived");
      first_after_reset = 0;
      previous_component = component;

      tile.index = tile_count++;
      tile.component = component;
      tile.setup = applied;
      tile.first_write_side = write_side;
      tile.has_vector = vector_mode;
      foreach (tile.read_done_cycle[lane]) tile.read_done_cycle[lane] = -1;
      foreach (tile.full_cycle[lane]) tile.full_cycle[lane] = -1;
      foreach (tile.first_word_cycle[lane]) tile.first_word_cycle[lane] = -1;
      tiles.push_back(tile);
      open_tile = tile;
    endfunction

    static function void close_tile();
      open_tile.closed = 1;
      open_tile.close_cycle = cycle;
      if (open_tile.units % 64 != 0) frame_errors[3] = 1;
      open_tile = null;
    endfunction

    static function void accept_unit(int coefficient[LANES], bit start, bit last, int component);
      if (start && open_tile != null) begin
        frame_errors[0] = 1;
        close_tile();
      end
      if (open_tile == null) begin
        if (!start) frame_errors[1] = 1;
        open_new_tile(component);
      end

      open_tile.units++;
      open_tile.last_write_side = write_side;
      open_tile.accept_cycle.push_back(cycle);
      for (int lane = 0; lane < LANES; lane++) open_tile.coefficient[lane].push_back(coefficient[lane]);
      if (vector_mode) begin
        logic [31:0] packed_levels = vector_index < vector_levels.size() ? vector_levels[vector_index] : 32'h0;
        if (vector_index >= vector_levels.size()) fail("more units accepted than the vector holds");
        vector_index++;
        for (int lane = 0; lane < LANES; lane++) open_tile.vector_level[lane].push_back(int'(packed_levels[31 - 8 * lane -: 8]));
      end

      if (last) close_tile();
      else if (open_tile.units == TILE_LIMIT) begin
        frame_errors[2] = 1;
        close_tile();
      end
    endfunction

    // Levels of one lane

    static function void distortion(int error, int shift, output int value, output bit saturated);
      longint square = longint'(error) * longint'(error);
      longint shifted = square >> shift;
      saturated = shifted > 65535;
      value = saturated ? 65535 : int'(shifted);
    endfunction

    static function void weigh(int weight, inout int value, inout bit saturated);
      longint scaled = (longint'(value) * weight) >> 3;
      if (scaled > 65535) saturated = 1;
      value = scaled > 65535 ? 65535 : int'(scaled);
    endfunction

    static function bit better(bit saturated, longint cost, bit best_saturated, longint best_cost);
      if (saturated != best_saturated) return !saturated;
      return cost < best_cost;
    endfunction

    static function void tile_levels(tile_t tile, int lane, candidate_t candidate);
      int step, deadzone, shift, lambda, component;
      bit rdoq, weighting;
      rate_set set;
      int     set_id = candidate.set_id;
      bit     node_valid[3], next_valid[3];
      bit     node_saturated[3], next_saturated[3];
      longint node_cost[3], next_cost[3];
      int     node_run[3], next_run[3];
      logic [255:0] node_history[3], next_history[3];
      int committed_words = 0;
      int previous_a = 0;

      component = tile.component;
      step = int'(tile.setup[FIELD_STEP_Y + component] & 32'hfff);
      if (step == 0) step = 1;
      deadzone = int'(tile.setup[FIELD_DEADZONE] & 32'hfff);
      shift = int'((tile.setup[FIELD_DSHIFT] >> (4 * component)) & 32'hf);
      lambda = int'(tile.setup[FIELD_LAMBDA] & 32'hff);
      rdoq = tile.setup[FIELD_CONTROL][0];
      weighting = revision == 2 && tile.setup[FIELD_CONTROL][1];
      if (set_id >= 0) set = sets[set_id];

      candidate.levels = new[tile.words() * 8];
      foreach (candidate.levels[i]) candidate.levels[i] = 0;

      node_valid[0] = 1;
      node_valid[1] = 0;
      node_valid[2] = 0;
      node_saturated[0] = 0;
      node_cost[0] = 0;
      node_run[0] = 0;
      node_history[0] = '0;

      for (int unit = 0; unit < tile.units; unit++) begin
        int coefficient = tile.coefficient[lane][unit];
        int magnitude = coefficient < 0 ? -coefficient : coefficient;
        int above = magnitude > deadzone ? magnitude - deadzone : 0;
        bit quotient_saturated = above >= 128 * step;
        int level = quotient_saturated ? 127 : above / step;
        int remainder = above - level * step;
        int sign = coefficient < 0 ? -1 : 1;
        bit valid[3];
        int value[3];
        bit saturated[3];
        int magnitude_of[3];
        int rate_after_value[3];
        int rate_after_zero[3];
        int weight = 8;
        int a_coefficient = tile.coefficient[0][unit];
        int a_magnitude = a_coefficient < 0 ? -a_coefficient : a_coefficient;
        int best;

        if (weighting) begin
          int activity = (a_magnitude + previous_a) >> 8;
          weight = 15 - (activity < 11 ? activity : 11);
        end
        previous_a = a_magnitude;

        if (!rdoq || set_id < 0) begin
          candidate.levels[unit] = byte'(sign * level);
          continue;
        end

        valid[0] = level >= 1;
        valid[1] = level >= 2 && !quotient_saturated;
        valid[2] = !quotient_saturated;
        magnitude_of[0] = level;
        magnitude_of[1] = level - 1;
        magnitude_of[2] = 0;
        if (quotient_saturated) begin
          value[0] = 65535;
          saturated[0] = 1;
        end else distortion(remainder, shift, value[0], saturated[0]);
        distortion(remainder + step, shift, value[1], saturated[1]);
        distortion(magnitude, shift, value[2], saturated[2]);
        for (int node = 0; node < 3; node++) begin
          int index;
          if (weighting) weigh(weight, value[node], saturated[node]);
          index = magnitude_of[node] < rate_entries ? magnitude_of[node] : rate_entries;
          rate_after_value[node] = node < 2 ? set.value_value[index > 0 ? index - 1 : 0] : set.zero_run[0];
          rate_after_zero[node] = node < 2 ? set.value_zero[index > 0 ? index - 1 : 0] : 0;
        end

        for (int node = 0; node < 3; node++) begin
          int from = -1;
          longint cost = 0;
          bit path_saturated = 0;
          next_valid[node] = valid[node];
          if (!valid[node]) continue;
          for (int predecessor = 0; predecessor < 3; predecessor++) begin
            int rate;
            longint candidate;
            bit candidate_saturated;
            if (!node_valid[predecessor]) continue;
            if (predecessor < 2) rate = rate_after_value[node];
            else if (node < 2) rate = rate_after_zero[node];
            else rate = node_run[2] < rate_entries ? set.zero_run[node_run[2]] : 0;
            candidate = node_cost[predecessor] + value[node] + longint'(lambda) * rate;
            candidate_saturated = node_saturated[predecessor] | saturated[node];
            if (from >= 0) begin
              longint spread = candidate > cost ? candidate - cost : cost - candidate;
              if (spread > compare_spread_max) compare_spread_max = spread;
            end
            if (from < 0 || better(candidate_saturated, candidate, path_saturated, cost)) begin
              from = predecessor;
              cost = candidate;
              path_saturated = candidate_saturated;
            end
          end
          next_cost[node] = cost;
          next_saturated[node] = path_saturated;
          next_run[node] = node < 2 ? 0 : from == 2 ? (node_run[2] < rate_entries ? node_run[2] + 1 : rate_entries) : 1;
          next_history[node] = {node_history[from][247:0], 8'(sign * magnitude_of[node])};
        end

        // Saturated nodes drop out while an unsaturated one is valid
        if ((next_valid[0] && !next_saturated[0]) || (next_valid[1] && !next_saturated[1]) || (next_valid[2] && !next_saturated[2])) begin
          for (int node = 0; node < 3; node++) begin
            if (next_saturated[node]) next_valid[node] = 0;
          end
        end

        node_valid = next_valid;
        node_cost = next_cost;
        node_saturated = next_saturated;
        node_run = next_run;
        node_history = next_history;

        best = -1;
        for (int node = 0; node < 3; node++) begin
          if (!node_valid[node]) continue;
          if (best < 0 || better(node_saturated[node], node_cost[node], node_saturated[best], node_cost[best])) best = node;
        end

        if (unit >= 31 && (unit - 31) % 8 == 0) begin
          int word = (unit - 31) / 8;
          for (int k = 0; k < 8; k++) candidate.levels[8 * word + k] = byte'(node_history[best][8 * (31 - k) +: 8]);
          committed_words = word + 1;
        end

        if (unit == tile.units - 1) begin
          for (int u = 8 * committed_words; u < tile.units; u++) candidate.levels[u] = byte'(node_history[best][8 * (tile.units - 1 - u) +: 8]);
        end
      end
    endfunction

    // Sets that the tile may have used in one lane: the latest set complete
    // before its first unit reached the rate lookup and not dropped, and any
    // set whose place against that point or whose drop is uncertain
    static function void compute_candidates(tile_t tile, int lane);
      longint lookup = tile.first_write_side + swap_lead();
      int ids[$];
      bit found = 0;

      for (int i = completions[lane].size() - 1; i >= 0 && !found; i--) begin
        longint point;
        bit exact;
        int dropped;
        completion_point(completions[lane][i], point, exact);
        if (exact ? point > lookup : point > lookup + SWAP_WINDOW) continue;
        dropped = dropped_set(lane, i);
        if (dropped == 1) continue;
        ids.push_back(completions[lane][i].set_id);
        if (dropped == 0 && (exact || point <= lookup - SWAP_WINDOW)) found = 1;
      end
      if (!found) ids.push_back(-1);

      foreach (ids[i]) begin
        candidate_t candidate = new();
        candidate.set_id = ids[i];
        candidate.alive = 1;
        tile_levels(tile, lane, candidate);
        tile.candidates[lane].push_back(candidate);
      end
      tile.computed[lane] = 1;

      // The two references are independent, so a difference between them is a miss too
      if (tile.has_vector && tile.candidates[lane].size() == 1) begin
        for (int unit = 0; unit < tile.units; unit++) begin
          if (8'(tile.candidates[lane][0].levels[unit]) != 8'(tile.vector_level[lane][unit])) begin
            fail($sformatf("lane %s tile %0d unit %0d: the bench reference gives level %0d, the directed vector %0d", lane_name(lane),
                           tile.index, unit, tile.candidates[lane][0].levels[unit], $signed(8'(tile.vector_level[lane][unit]))));
            break;
          end
        end
      end
    endfunction

    // Whether a tile's two candidates differ only by the swap window: the
    // newer is stored and completed within the window of the tile's table
    // read, and the older is the set loaded just before it, or none
    static function bit swap_window_pair(tile_t tile, int lane);
      longint lookup = tile.first_write_side + swap_lead();
      longint point;
      bit     exact;
      int     newer = -1;
      if (tile.candidates[lane].size() != 2) return 0;
      foreach (completions[lane][i]) begin
        if (completions[lane][i].set_id == tile.candidates[lane][0].set_id) newer = i;
      end
      if (newer < 0 || dropped_set(lane, newer) != 0) return 0;
      completion_point(completions[lane][newer], point, exact);
      if (exact || point <= lookup - SWAP_WINDOW || point > lookup + SWAP_WINDOW) return 0;
      return tile.candidates[lane][1].set_id == (newer > 0 ? completions[lane][newer - 1].set_id : -1);
    endfunction

    static function bit moved_at(longint at);
      if (at < 0 || at >= moved_history.size()) return 1;
      return moved_history[at];
    endfunction

    static function bit frozen_around(longint at, int earlier, int later);
      for (longint c = at - earlier; c <= at + later; c++) begin
        if (moved_at(c)) return 0;
      end
      return 1;
    endfunction

    // A set is used by a tile when this point is at most the tile's first write
    // side plus the swap lead. Outside a hold the point is the write side of the
    // last beat, with a window. Deep in a hold it is exact: the set is there
    // before the write side takes its next step, and a first unit held in front
    // of the table read has not entered the lookup.
    static function void completion_point(completion_t done, output longint point, output bit exact);
      if (moved_at(done.cycle)) begin
        point = done.write_side;
        exact = 0;
      end else if (frozen_around(done.cycle, 2, 2)) begin
        point = done.write_side - HOLD_CREDIT;
        exact = 1;
      end else begin
        point = done.write_side - 1;
        exact = 0;
      end
    endfunction

    // Whether a tile is in the lane's rate lookup and trellis in the cycle after
    // the write-side step at this position: 0 none, 1 one is, 2 too close to
    // tell. Moving, a first unit in the register ahead of the table read already
    // counts; in a hold only a tile that has entered the lookup does.
    static function int lookup_busy(longint position, bit held);
      int     result = 0;
      longint lead = swap_lead();
      foreach (tiles[i]) begin
        longint first = tiles[i].first_write_side + lead + (held ? 2 : 1);
        longint last = tiles[i].closed ? tiles[i].last_write_side + lead + 3 : 64'h3fffffffffffffff;
        if (position >= first + BUSY_MARGIN && position <= last - BUSY_MARGIN) return 1;
        if (position >= first - BUSY_MARGIN && position <= last + BUSY_MARGIN) result = 2;
      end
      return result;
    endfunction

    // Whether a complete set had become active before the first beat of the
    // next load: 0 no, 1 yes, 2 too close to tell
    static function int swapped_before(completion_t done, completion_t start);
      longint point;
      bit     exact;
      int     result = 0;
      longint lead = swap_lead();
      longint position;

      completion_point(done, point, exact);

      // A tile start that took it
      foreach (tiles[i]) begin
        longint lookup = tiles[i].first_write_side + lead;
        if (lookup + 1 > start.write_side - 1) continue;
        if (exact) begin
          if (point > lookup) continue;
          if (lookup + 1 < done.write_side) result = 2;
          else return 1;
        end else begin
          if (point <= lookup - SWAP_WINDOW) return 1;
          if (point <= lookup + SWAP_WINDOW) result = 2;
        end
      end

      // No tile in the lookup and trellis, moving or in a hold
      position = done.write_side;
      for (longint c = done.cycle; c <= start.cycle; c++) begin
        int busy;
        if (moved_at(c)) begin
          if (c == start.cycle) break;
          busy = lookup_busy(position, 0);
          if (busy != 1 && !exact && position - done.write_side < SWAP_WINDOW) busy = 2;
          position++;
        end else busy = lookup_busy(position - 1, 1);
        if (busy == 0) return 1;
        if (busy == 2) result = 2;
      end
      return result;
    endfunction

    // A set whose first beat is taken in a bank hold, while the lane's copy
    // of the awaited bank is not yet empty and a complete set still waits for
    // its swap, is dropped whole, and the waiting set stays: 0 stored, 1
    // dropped, 2 too close to tell. In every other cycle cl_X_ready is low
    // while a set waits, so a set that starts there is stored. That includes
    // the cycle after the lane takes the awaited bank's last beat. A result
    // is kept once the write side has moved well past the set's first beat,
    // where no later tile or step can change it.
    static function int dropped_set(int lane, int index);
      completion_t done = completions[lane][index];
      completion_t start;
      int result;
      if (drop_known[lane].exists(index)) return drop_known[lane][index];
      start.set_id = done.set_id;
      start.write_side = done.start_write_side;
      start.cycle = done.start_cycle;
      if (moved_at(start.cycle) || !awaited_bank_occupied(lane, start.cycle)) result = 0;
      else result = dropped_behind(lane, index - 1, start);
      if (cycle > start.cycle + 4 && write_side > start.write_side + swap_lead() + 3 + 2 * BUSY_MARGIN + SWAP_WINDOW)
        drop_known[lane][index] = result;
      return result;
    endfunction

    // Whether the lane's copy of the awaited bank still holds a tile in this
    // cycle of a hold. The held first word is that of the earliest tile not
    // yet written, and its bank holds the tile two before it until the lane
    // takes that tile's last beat, so it is empty from the next cycle.
    static function bit awaited_bank_occupied(int lane, longint at);
      int     held = 0;
      longint done;
      foreach (tiles[i]) begin
        longint written = tiles[i].first_word_cycle[lane];
        if (written < 0 || written >= at) break;
        held++;
      end
      if (held < 2) return 0;
      done = tiles[held - 2].read_done_cycle[lane];
      return done < 0 || done >= at;
    endfunction

    // Whether a set starting at this point is dropped behind the complete sets
    // up to this index: the latest one stored decides
    static function int dropped_behind(int lane, int index, completion_t start);
      for (int j = index; j >= 0; j--) begin
        int earlier = dropped_set(lane, j);
        int swapped;
        int status;
        if (earlier == 1) continue;
        swapped = swapped_before(completions[lane][j], start);
        if (swapped == 1) status = 0;
        else if (swapped == 0 && frozen_around(start.cycle, 1, 1)) status = 1;
        else status = 2;
        if (earlier == 0) return status;
        return status == dropped_behind(lane, j - 1, start) ? status : 2;
      end
      return 0;
    endfunction

    // Whether a complete set waits for its swap in this cycle: 0 no, 1 yes,
    // 2 too close to tell
    static function int set_waiting(int lane, completion_t at);
      for (int j = completions[lane].size() - 1; j >= 0; j--) begin
        int dropped;
        int swapped;
        if (completions[lane][j].cycle >= at.cycle) continue;
        dropped = dropped_set(lane, j);
        if (dropped == 1) continue;
        if (dropped == 2) return 2;
        swapped = swapped_before(completions[lane][j], at);
        return swapped == 1 ? 0 : swapped == 0 ? 1 : 2;
      end
      return 0;
    endfunction

    // Sets since the last clk reset that were dropped in a hold, and those
    // where the model could not tell
    static function string drop_summary();
      int dropped = 0;
      int unsure = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (completions[lane][i]) begin
          int status = dropped_set(lane, i);
          if (status == 1) dropped++;
          if (status == 2) unsure++;
        end
      end
      return $sformatf("%0d sets dropped in a hold, %0d uncertain", dropped, unsure);
    endfunction

    // Whether a complete set was dropped: 0 stored, 1 dropped, 2 too close to
    // tell, 3 not found among the complete sets since the last clk reset
    static function int set_dropped(int lane, int set_id);
      foreach (completions[lane][i]) begin
        if (completions[lane][i].set_id == set_id) return dropped_set(lane, i);
      end
      return 3;
    endfunction

    static function int swap_lead();
      return revision == 2 ? SWAP_LEAD + 1 : SWAP_LEAD;
    endfunction

    static function int closed_tiles();
      return open_tile == null ? tiles.size() : tiles.size() - 1;
    endfunction

    // Read stream: every beat of every lane

    static function void read_beat(int lane, logic [15:0] data, bit last);
      tile_t tile;
      int beat;
      int beats;
      bit any_alive = 0;
      logic [15:0] expected = 'x;

      if (read_tile[lane] >= closed_tiles()) begin
        fail($sformatf("lane %s: beat %04h with no closed tile to read", lane_name(lane), data));
        return;
      end
      tile = tiles[read_tile[lane]];
      if (!tile.computed[lane]) compute_candidates(tile, lane);
      beat = read_beat_index[lane];
      beats = 4 * tile.words();
      beats_checked++;

      // The stream of a lane waits for its own bank and coder only
      if (beat == 0) begin
        longint since = tile.full_cycle[lane] > coder_unready_cycle[lane] ? tile.full_cycle[lane] : coder_unready_cycle[lane];
        if (read_tile[lane] > 0 && tiles[read_tile[lane] - 1].read_done_cycle[lane] > since) since = tiles[read_tile[lane] - 1].read_done_cycle[lane];
        if (tile.full_cycle[lane] >= 0 && cycle - since > START_LIMIT)
          fail($sformatf("lane %s tile %0d: first beat %0d cycles after its bank was full and the coder ready", lane_name(lane), tile.index,
                         cycle - since));
        if (cycle - since > start_max) start_max = int'(cycle - since);
      end

      foreach (tile.candidates[lane][i]) begin
        candidate_t candidate = tile.candidates[lane][i];
        logic [15:0] value = {candidate.levels[2 * beat + 1], candidate.levels[2 * beat]};
        if (!candidate.alive) continue;
        if (value != data) candidate.alive = 0;
        else any_alive = 1;
        expected = value;
      end
      if (!any_alive && !tile.failed[lane]) begin
        tile.failed[lane] = 1;
        if (tile.candidates[lane].size() == 1) expected = {tile.candidates[lane][0].levels[2 * beat + 1], tile.candidates[lane][0].levels[2 * beat]};
        fail($sformatf("lane %s tile %0d (%0d units, component %0d) beat %0d: read %04h, expected %04h (%0d table sets possible)",
                       lane_name(lane), tile.index, tile.units, tile.component, beat, data, expected, tile.candidates[lane].size()));
      end

      if (tile.has_vector && !tile.vector_failed[lane]) begin
        logic [15:0] vector = 0;
        if (2 * beat < tile.units) vector[7:0] = 8'(tile.vector_level[lane][2 * beat]);
        if (2 * beat + 1 < tile.units) vector[15:8] = 8'(tile.vector_level[lane][2 * beat + 1]);
        if (vector != data) begin
          tile.vector_failed[lane] = 1;
          fail($sformatf("lane %s tile %0d beat %0d: read %04h, the directed vector gives %04h", lane_name(lane), tile.index, beat, data, vector));
        end
      end

      if (last != (beat == beats - 1)) fail($sformatf("lane %s tile %0d beat %0d of %0d: rd_last %0d", lane_name(lane), tile.index, beat, beats, last));

      if (last || beat == beats - 1) begin
        tile.read_done_cycle[lane] = cycle;
        foreach (tile.candidates[lane][i]) begin
          if (tile.candidates[lane][i].alive) set_used[lane][tile.candidates[lane][i].set_id] = 1;
        end
        tiles_checked++;
        read_tile[lane]++;
        read_beat_index[lane] = 0;
      end else read_beat_index[lane]++;
    endfunction

    // Bank writes: order, bank of each tile, empty bank and latency

    static function void bank_write(int lane, int bank, int address, longint write_cycle);
      tile_t tile;
      int first_unit;
      int latency;

      if (write_tile[lane] < tiles.size()) begin
        tile = tiles[write_tile[lane]];
        if (tile.closed && write_word[lane] >= tile.words()) begin
          write_tile[lane]++;
          write_word[lane] = 0;
        end
      end
      if (write_tile[lane] >= tiles.size()) begin
        fail($sformatf("lane %s: bank %0d write at address %0d with no tile open", lane_name(lane), bank, address));
        return;
      end
      tile = tiles[write_tile[lane]];
      if (address != write_word[lane]) fail($sformatf("lane %s tile %0d: bank write at address %0d, expected %0d", lane_name(lane), tile.index, address, write_word[lane]));
      if (bank != tile.index % 2) fail($sformatf("lane %s tile %0d: written to bank %0d", lane_name(lane), tile.index, bank));
      if (write_word[lane] == 0) tile.first_word_cycle[lane] = write_cycle;

      // The bank must be empty: the tile two before has been read to its last beat
      if (write_word[lane] == 0 && write_tile[lane] >= 2) begin
        tile_t previous = tiles[write_tile[lane] - 2];
        if (previous.read_done_cycle[lane] < 0 || previous.read_done_cycle[lane] >= write_cycle)
          fail($sformatf("lane %s tile %0d: first word written to bank %0d while tile %0d is still in it", lane_name(lane), tile.index, bank,
                         previous.index));
      end
      words_checked++;

      first_unit = 8 * write_word[lane];
      if (first_unit < tile.accept_cycle.size()) begin
        latency = int'(write_cycle - tile.accept_cycle[first_unit]);
        if (measure_latency && latency > latency_max) latency_max = latency;
        if (measure_latency && latency > LATENCY_LIMIT)
          fail($sformatf("lane %s tile %0d word %0d: latency %0d cycles, over %0d", lane_name(lane), tile.index, write_word[lane], latency, LATENCY_LIMIT));
      end else fail($sformatf("lane %s tile %0d: word %0d written before its units arrived", lane_name(lane), tile.index, write_word[lane]));
      write_word[lane]++;

      if (tile.closed && write_word[lane] == tile.words()) begin
        tile.full_cycle[lane] = write_cycle;
        latency = int'(write_cycle - tile.close_cycle);
        if (measure_latency && latency > drain_max) drain_max = latency;
        if (measure_latency && latency > LATENCY_LIMIT)
          fail($sformatf("lane %s tile %0d: bank full %0d cycles after its last unit, over %0d", lane_name(lane), tile.index, latency, LATENCY_LIMIT));
      end
    endfunction

    static function bit everything_read();
      for (int lane = 0; lane < LANES; lane++) begin
        if (read_tile[lane] != closed_tiles() || read_beat_index[lane] != 0) return 0;
      end
      return 1;
    endfunction

    static function string unread();
      string text = "";
      for (int lane = 0; lane < LANES; lane++)
        text = {text, $sformatf(" %s %0d/%0d", lane_name(lane), read_tile[lane], closed_tiles())};
      return text;
    endfunction

    // Stimulus

    static function void queue_tile(int component, int units, int kind = DATA_REALISTIC, bit start = 1, bit last = 1);
      real activity = 1.0;
      for (int i = 0; i < units; i++) begin
        unit_t unit;
        if (i % 64 == 0) activity = 0.3 + real'($urandom_range(220)) / 100.0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (kind == DATA_DRIFT) unit.coefficient[lane] = i % 13 == 12 ? 880 : 555;
          else unit.coefficient[lane] = coefficient_of(kind, lane, activity);
        end
        unit.start = start && i == 0;
        unit.last = last && i == units - 1;
        unit.delay = 0;
        unit.component = i == 0 || !scramble_components ? component : $urandom_range(3);
        unit_queue.push_back(unit);
      end
    endfunction

    static function configuration_t make_configuration(int control, int step_y, int step_u, int step_v, int deadzone, int lambda,
                                                          int dshift);
      configuration_t word;
      word[FIELD_CONTROL] = control;
      word[FIELD_STEP_Y] = step_y;
      word[FIELD_STEP_U] = step_u;
      word[FIELD_STEP_V] = step_v;
      word[FIELD_DEADZONE] = deadzone;
      word[FIELD_LAMBDA] = lambda;
      word[FIELD_DSHIFT] = dshift;
      return word;
    endfunction

  endclass

endpackage
