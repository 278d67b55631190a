// Wragby-SSA engine scoreboard
package ssa_engine_pkg;

  import ssa_ref_pkg::*;

  localparam int COLUMNS = 4;
  localparam int TILE_COUNT = 8;
  localparam int CHANNELS = TILE_COUNT * COLUMNS;
  localparam int PIXELS = 8;
  localparam int TILE_BEATS = 16 * COLUMNS;

  function automatic logic [31:0] layer_word(input int pairs, input bit dense, input bit clear, input bit drain);
    return {21'h0, drain, clear, dense, 2'b00, 6'(pairs)};
  endfunction

  // Layers are staged, then committed. A commit runs the model over the
  // layer and queues its stream beats, its expected results and its command.
  class engine_model;
    logic [63:0] random_state;

    // accumulators
    longint sum[PIXELS][CHANNELS];
    bit nan[PIXELS][CHANNELS];
    bit known[PIXELS][CHANNELS];

    // layer being built
    logic [127:0] stage_weights[$];
    logic [255:0] stage_activations[$];

    // beats for the streams, results to expect, commands to write
    logic [127:0] weight_queue[$];
    logic [255:0] activation_queue[$];
    logic [127:0] expected_beats[$];
    logic [3:0] expected_known[$];
    int expected_tags[$];
    logic [31:0] pending_layer_word[$];
    int pending_layer_tiles[$];

    // output tiles in stream order
    int tile_activation_end[$];
    int tile_result_start[$];
    int activation_beats_planned;
    int result_beats_planned;
    int layers_committed;

    function new(input int seed);
      random_state = seed_state(seed);
      layers_committed = 0;
      forget();
      clear_plan();
    endfunction

    // random numbers

    function int unsigned draw(input int unsigned range);
      random_state = next_state(random_state);
      return (range == 0) ? 0 : int'(random_state[47:16] % range);
    endfunction

    function logic [7:0] draw_code(input int zero_percent, input int nan_permille);
      logic [7:0] code;
      if (draw(1000) < nan_permille) return draw(2) != 0 ? 8'hFF : 8'h7F;
      if (draw(100) < zero_percent) return draw(2) != 0 ? 8'h80 : 8'h00;
      do code = 8'(draw(256)); while (fp8_is_nan(code));
      return code;
    endfunction

    function logic [43:0] draw_block(input int zero_percent, input int nan_permille);
      logic [31:0] values;
      logic [11:0] offsets;
      for (int index = 0; index < 4; index++) begin
        values[8*index +: 8] = draw_code(zero_percent, nan_permille);
        offsets[3*index +: 3] = 3'(draw(8));
      end
      return make_block(values, offsets);
    endfunction

    // 448, subnormals, zeros of both signs and NaN, each often
    function logic [7:0] extreme_code();
      logic [7:0] codes[12] = '{8'h7E, 8'hFE, 8'h01, 8'h81, 8'h07, 8'h87, 8'h08, 8'h80, 8'h00, 8'h77, 8'h7F, 8'hFF};
      return codes[draw(12)];
    endfunction

    // state

    function void forget();
      for (int pixel = 0; pixel < PIXELS; pixel++)
        for (int channel = 0; channel < CHANNELS; channel++) known[pixel][channel] = 0;
    endfunction

    function void clear_plan();
      stage_weights.delete();
      stage_activations.delete();
      weight_queue.delete();
      activation_queue.delete();
      expected_beats.delete();
      expected_known.delete();
      expected_tags.delete();
      pending_layer_word.delete();
      pending_layer_tiles.delete();
      tile_activation_end.delete();
      tile_result_start.delete();
      activation_beats_planned = 0;
      result_beats_planned = 0;
    endfunction

    // staging

    function void stage_random(input int pairs, input bit dense, input int tiles, input int zero_percent,
                               input int nan_permille);
      logic [127:0] weight_beat;
      logic [255:0] activation_beat;
      for (int beat = 0; beat < 4 * 8 * pairs * (dense ? 2 : 1); beat++) begin
        weight_beat[43:0] = draw_block(zero_percent, nan_permille);
        weight_beat[87:44] = draw_block(zero_percent, nan_permille);
        weight_beat[127:88] = 40'(draw(1 << 30));
        stage_weights.push_back(weight_beat);
      end
      for (int beat = 0; beat < tiles * 4 * pairs; beat++) begin
        for (int index = 0; index < 32; index++) activation_beat[8*index +: 8] = draw_code(10, nan_permille);
        stage_activations.push_back(activation_beat);
      end
    endfunction

    // Draw only the integers -15 to 15, so that a sum over many tiles stays
    // an integer below 2^24 and its FP32 result shows every product in it.
    function logic [7:0] draw_integer_code();
      logic [7:0] codes[16] = '{8'h00, 8'h38, 8'h40, 8'h44, 8'h48, 8'h4A, 8'h4C, 8'h4E,
                                8'h50, 8'h51, 8'h52, 8'h53, 8'h54, 8'h55, 8'h56, 8'h57};
      return codes[draw(16)] | (draw(2) != 0 ? 8'h80 : 8'h00);
    endfunction

    function void stage_integers(input int pairs, input int tiles);
      logic [127:0] weight_beat;
      logic [255:0] activation_beat;
      logic [31:0] values;
      logic [11:0] offsets;
      for (int beat = 0; beat < 4 * 8 * pairs; beat++) begin
        for (int half = 0; half < 2; half++) begin
          for (int index = 0; index < 4; index++) begin
            values[8*index +: 8] = draw_integer_code();
            offsets[3*index +: 3] = 3'(draw(8));
          end
          weight_beat[44*half +: 44] = make_block(values, offsets);
        end
        weight_beat[127:88] = 40'(draw(1 << 30));
        stage_weights.push_back(weight_beat);
      end
      for (int beat = 0; beat < tiles * 4 * pairs; beat++) begin
        for (int index = 0; index < 32; index++) activation_beat[8*index +: 8] = draw_integer_code();
        stage_activations.push_back(activation_beat);
      end
    endfunction

    // replace every value and activation byte of the staged layer by an extreme code
    function void stage_extremes();
      foreach (stage_weights[index])
        for (int half = 0; half < 2; half++)
          for (int lane = 0; lane < 4; lane++) stage_weights[index][44*half + 8*lane +: 8] = extreme_code();
      foreach (stage_activations[index])
        for (int lane = 0; lane < 32; lane++) stage_activations[index][8*lane +: 8] = extreme_code();
    endfunction

    // one value code a channel, one activation code a pixel, offsets 2i + slot
    function void stage_uniform(input int pairs, input bit dense, input int tiles,
                                input logic [7:0] weight_codes[TILE_COUNT][COLUMNS],
                                input logic [7:0] activation_codes[PIXELS]);
      logic [127:0] weight_beat;
      logic [255:0] activation_beat;
      logic [11:0] offsets;
      int address, slot, bank;
      for (int beat = 0; beat < 4 * 8 * pairs * (dense ? 2 : 1); beat++) begin
        address = beat / 4;
        bank = beat % 4;
        slot = address % 8;
        for (int index = 0; index < 4; index++) offsets[3*index +: 3] = 3'(2 * index + slot);
        weight_beat[43:0] = make_block({4{weight_codes[bank][slot % COLUMNS]}}, offsets);
        weight_beat[87:44] = make_block({4{weight_codes[bank + 4][slot % COLUMNS]}}, offsets);
        weight_beat[127:88] = '0;
        stage_weights.push_back(weight_beat);
      end
      for (int beat = 0; beat < tiles * 4 * pairs; beat++) begin
        for (int word = 0; word < 2; word++)
          activation_beat[128*word +: 128] = {16{activation_codes[(2 * beat + word) % 8]}};
        stage_activations.push_back(activation_beat);
      end
    endfunction

    // one value code a PE row, one activation code a row and pixel, offsets 2i + slot
    function void stage_by_row(input int pairs, input logic [7:0] weight_codes[2],
                               input logic [7:0] activation_codes[PIXELS][2]);
      logic [127:0] weight_beat;
      logic [255:0] activation_beat;
      logic [11:0] offsets;
      int slot, pixel;
      for (int beat = 0; beat < 4 * 8 * pairs; beat++) begin
        slot = (beat / 4) % 8;
        for (int index = 0; index < 4; index++) offsets[3*index +: 3] = 3'(2 * index + slot);
        weight_beat[43:0] = make_block({4{weight_codes[slot / COLUMNS]}}, offsets);
        weight_beat[87:44] = weight_beat[43:0];
        weight_beat[127:88] = '0;
        stage_weights.push_back(weight_beat);
      end
      for (int beat = 0; beat < 4 * pairs; beat++) begin
        for (int half = 0; half < 2; half++) begin
          pixel = (2 * beat + half) % 8;
          activation_beat[128*half +: 128] = {{8{activation_codes[pixel][1]}}, {8{activation_codes[pixel][0]}}};
        end
        stage_activations.push_back(activation_beat);
      end
    endfunction

    // model

    function void run_pass(input int pairs, input int tile, input int phase, input bit clear);
      logic [43:0] blocks[2*COLUMNS][TILE_COUNT];
      logic [127:0] weight_beat;
      logic [255:0] activation_beat;
      logic [127:0] word;
      longint row0, row1;
      bit nan0, nan1;
      int channel, address;
      for (int pair = 0; pair < pairs; pair++) begin
        for (int slot = 0; slot < 2 * COLUMNS; slot++)
          for (int tile_index = 0; tile_index < TILE_COUNT; tile_index++) begin
            address = phase * 8 * pairs + 8 * pair + slot;
            weight_beat = stage_weights[4 * address + tile_index % 4];
            blocks[slot][tile_index] = tile_index < 4 ? weight_beat[43:0] : weight_beat[87:44];
          end
        for (int pixel = 0; pixel < PIXELS; pixel++) begin
          activation_beat = stage_activations[tile * 4 * pairs + (8 * pair + pixel) / 2];
          word = (pixel % 2) ? activation_beat[255:128] : activation_beat[127:0];
          for (int tile_index = 0; tile_index < TILE_COUNT; tile_index++)
            for (int column = 0; column < COLUMNS; column++) begin
              row0 = pe_sum(blocks[column][tile_index], word[63:0], nan0);
              row1 = pe_sum(blocks[COLUMNS + column][tile_index], word[127:64], nan1);
              channel = tile_index * COLUMNS + column;
              if (clear && pair == 0) begin
                sum[pixel][channel] = row0 + row1;
                nan[pixel][channel] = nan0 | nan1;
                known[pixel][channel] = 1;
              end else begin
                sum[pixel][channel] = saturate(sum[pixel][channel] + row0 + row1);
                nan[pixel][channel] |= nan0 | nan1;
              end
            end
        end
      end
    endfunction

    function void push_results(input int tile);
      logic [127:0] beat;
      logic [3:0] lanes_known;
      int channel;
      for (int pixel = 0; pixel < PIXELS; pixel++)
        for (int quad = 0; quad < 2 * COLUMNS; quad++) begin
          for (int lane = 0; lane < 4; lane++) begin
            channel = 4 * quad + lane;
            beat[32*lane +: 32] = fp32_bits(sum[pixel][channel], nan[pixel][channel]);
            lanes_known[lane] = known[pixel][channel];
          end
          expected_beats.push_back(beat);
          expected_known.push_back(lanes_known);
          expected_tags.push_back((layers_committed << 16) | (tile << 8) | (pixel << 4) | quad);
        end
    endfunction

    function void commit(input int pairs, input bit dense, input bit clear, input bit drain, input int tiles);
      int passes;
      passes = dense ? 2 : 1;
      if (stage_weights.size() != 4 * 8 * pairs * passes || stage_activations.size() != tiles * 4 * pairs)
        $fatal(1, "bench: layer %0d staged with %0d weight and %0d activation beats", layers_committed,
               stage_weights.size(), stage_activations.size());
      for (int tile = 0; tile < tiles; tile++) begin
        run_pass(pairs, tile, 0, clear);
        if (dense) run_pass(pairs, tile, 1, 0);
        activation_beats_planned += 4 * pairs;
        tile_activation_end.push_back(activation_beats_planned);
        tile_result_start.push_back(drain ? result_beats_planned : -1);
        if (drain) begin
          push_results(tile);
          result_beats_planned += TILE_BEATS;
        end
      end
      foreach (stage_weights[index]) weight_queue.push_back(stage_weights[index]);
      foreach (stage_activations[index]) activation_queue.push_back(stage_activations[index]);
      pending_layer_word.push_back(layer_word(pairs, dense, clear, drain));
      pending_layer_tiles.push_back(tiles);
      layers_committed++;
      stage_weights.delete();
      stage_activations.delete();
    endfunction

    function string tag_text(input int tag, input int lane);
      return $sformatf("layer %0d tile %0d pixel %0d channel %0d", tag >> 16, (tag >> 8) & 255, (tag >> 4) & 15,
                       4 * (tag & 15) + lane);
    endfunction

  endclass

endpackage
