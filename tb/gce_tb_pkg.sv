// Reference model, scoreboard and register image of the testbench
//
// The state lives in classes because Verilator inlines every module function and task at each call site.
package gce_tb_pkg;
  import gce_pkg::*;

  localparam int GROUP = 4;
  localparam int BANKS = 12;
  localparam int BEATS_PER_BATCH = TAPS * BEATS_PER_TAP;
  localparam int BATCH_VOXELS = SLOTS * LANES;
  localparam logic [15:0] REMAINING_ADDRESS = 16'h0024;
  localparam int VOLUME_LIMIT = 1 << 20;

  function automatic int tap_dx(int tap);
    return tap % 3 - 1;
  endfunction

  function automatic int tap_dy(int tap);
    return tap / 3 % 3 - 1;
  endfunction

  function automatic int tap_dz(int tap);
    return tap / 9 - 1;
  endfunction

  // Byte of a bank-order voxel at this column that holds the channel
  function automatic int source_byte(int channel, int column);
    return GROUP * ((channel / GROUP + column) % BANKS) + channel % GROUP;
  endfunction

  // REMAINING after the given number of result writes of a layer started with this shape. A start with a zero
  // dimension or a volume over 2^20 voxels starts no layer.
  function automatic int expected_remaining(int width, int height, int depth, int writes);
    longint volume;
    volume = longint'(width) * height * depth;
    if (volume == 0 || volume > VOLUME_LIMIT) return 0;
    return int'(volume) - writes;
  endfunction

  // STATUS from its three bits
  function automatic logic [31:0] status_value(bit busy, bit done, bit dropped);
    return {29'b0, dropped, done, busy};
  endfunction

  function automatic logic [7:0] requantize(int acc, logic [15:0] scale, logic [4:0] shift, bit relu);
    longint product;
    longint magnitude;
    longint result;
    product = longint'(acc) * longint'({16'd0, scale});
    if (shift == 0) begin
      result = product;
    end else begin
      magnitude = product < 0 ? -product : product;
      magnitude = (magnitude + (longint'(1) << (shift - 1))) >> shift;
      result = product < 0 ? -magnitude : magnitude;
    end
    if (result > 127) result = 127;
    if (result < -128) result = -128;
    if (relu && result < 0) result = 0;
    return result[7:0];
  endfunction

  // Channels of a bank-order word that differ, for messages
  function automatic string channel_differences(logic [383:0] got, logic [383:0] expected, int column);
    string text;
    int shown;
    int position;
    text = "";
    shown = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      position = 8 * source_byte(c, column);
      if (shown < 6 && got[position +: 8] !== expected[position +: 8]) begin
        text = {text, $sformatf(" ch%0d got %0d expected %0d;", c, signed'(got[position +: 8]),
                                signed'(expected[position +: 8]))};
        shown++;
      end
    end
    return text;
  endfunction

  // Random numbers, the same in every simulator
  class Rng;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [383:0] voxel();
      logic [383:0] word;
      logic [31:0] part;
      for (int k = 0; k < 12; k++) begin
        part = next();
        word[32*k +: 32] = part;
      end
      return word;
    endfunction

    function logic [255:0] beat();
      logic [255:0] word;
      logic [31:0] part;
      for (int k = 0; k < 8; k++) begin
        part = next();
        word[32*k +: 32] = part;
      end
      return word;
    endfunction
  endclass

  // One layer: its registers, weights and input volume, the expected results and read requests, and what the
  // engine has delivered so far
  class Layer;
    int width;
    int height;
    int depth;
    logic [19:0] in_base;
    logic [19:0] out_base;
    bit relu;
    logic [5:0] shuffle [CHANNELS];
    logic [19:0] bias [CHANNELS];
    logic [15:0] scale [CHANNELS];
    logic [4:0] shift [CHANNELS];
    // weight of tap k, output channel c and operand i of the channel's tile
    logic [7:0] weight [TAPS][CHANNELS][GROUP];
    logic [383:0] input_word [];
    logic [383:0] expected [];

    logic [LANES-1:0] request_lanes [$];
    logic [20*LANES-1:0] request_addresses [$];
    bit written [];
    int batch_writes [];
    longint first_write [];
    int results_seen;
    int current_batch;
    // Batches whose read requests are prepared, 0 for all. A layer with a limit has no expected results, and is
    // only run with its results held until a reset abandons it.
    int head_batches;
    longint last_result_edge;
    longint requests_seen;

    function new();
      width = 1;
      height = 1;
      depth = 1;
      head_batches = 0;
    endfunction

    function int voxels();
      return width * height * depth;
    endfunction

    function int batches();
      return (voxels() + BATCH_VOXELS - 1) / BATCH_VOXELS;
    endfunction

    function int batch_size(int batch);
      return voxels() - batch * BATCH_VOXELS < BATCH_VOXELS ? voxels() - batch * BATCH_VOXELS : BATCH_VOXELS;
    endfunction

    function int x_of(int index);
      return index % width;
    endfunction

    function int y_of(int index);
      return index / width % height;
    endfunction

    function int z_of(int index);
      return index / (width * height);
    endfunction

    // Input voxel that output voxel index reads at the tap, -1 for padding
    function int input_voxel(int index, int tap);
      int x;
      int y;
      int z;
      x = x_of(index) + tap_dx(tap);
      y = y_of(index) + tap_dy(tap);
      z = z_of(index) + tap_dz(tap);
      if (x < 0 || x >= width || y < 0 || y >= height || z < 0 || z >= depth) return -1;
      return x + width * (y + height * z);
    endfunction

    function logic [19:0] input_address(int index);
      return 20'(in_base + 20'(index));
    endfunction

    function logic [19:0] output_address(int index);
      return 20'(out_base + 20'(index));
    endfunction

    function int input_index(logic [19:0] address);
      return int'(20'(address - in_base));
    endfunction

    function int output_index(logic [19:0] address);
      return int'(20'(address - out_base));
    endfunction

    // Drawing
    function void draw_requantizer(Rng rng, int channel);
      if (rng.chance(15)) begin
        case (rng.range(0, 3))
          0: scale[channel] = 0;
          1: scale[channel] = 1;
          2: scale[channel] = 16'hFFFF;
          default: scale[channel] = rng.next();
        endcase
        case (rng.range(0, 2))
          0: shift[channel] = 0;
          1: shift[channel] = 31;
          default: shift[channel] = rng.next();
        endcase
      end else begin
        scale[channel] = 16'(rng.range(64, 2047));
        shift[channel] = 5'(rng.range(18, 22));
      end
    endfunction

    function void draw_weights(Rng rng);
      for (int tap = 0; tap < TAPS; tap++)
        for (int c = 0; c < CHANNELS; c++)
          for (int i = 0; i < GROUP; i++) weight[tap][c][i] = rng.next();
    endfunction

    function void draw_inputs(Rng rng);
      input_word = new[voxels()];
      foreach (input_word[v]) input_word[v] = rng.voxel();
    endfunction

    function void draw(Rng rng, int x_size, int y_size, int z_size);
      width = x_size;
      height = y_size;
      depth = z_size;
      in_base = rng.next();
      out_base = rng.next();
      relu = rng.chance(50);
      for (int c = 0; c < CHANNELS; c++) begin
        shuffle[c] = 6'(rng.range(0, CHANNELS - 1));
        bias[c] = 20'(rng.range(-(1 << 19), (1 << 19) - 1) >>> (4 * rng.range(0, 3)));
        draw_requantizer(rng, c);
      end
      draw_weights(rng);
      draw_inputs(rng);
    endfunction

    function void copy_weights(Layer other);
      weight = other.weight;
    endfunction

    function void copy_channels(Layer other);
      relu = other.relu;
      shuffle = other.shuffle;
      bias = other.bias;
      scale = other.scale;
      shift = other.shift;
    endfunction

    // Weight stream
    function logic [255:0] beat(int tap, int number);
      logic [255:0] word;
      for (int half = 0; half < 2; half++)
        for (int j = 0; j < GROUP; j++)
          for (int i = 0; i < GROUP; i++)
            word[8*(16*half + GROUP*j + i) +: 8] = weight[tap][GROUP*(2*number + half) + j][i];
      return word;
    endfunction

    function void set_beat(int tap, int number, logic [255:0] word);
      for (int half = 0; half < 2; half++)
        for (int j = 0; j < GROUP; j++)
          for (int i = 0; i < GROUP; i++)
            weight[tap][GROUP*(2*number + half) + j][i] = word[8*(16*half + GROUP*j + i) +: 8];
    endfunction

    // Arithmetic
    // Part-select indices go through variables: Verilator 5.046 drops an assignment whose index calls a function
    // inside an unrolled loop.
    function logic [383:0] expected_voxel(int index);
      int acc [CHANNELS];
      logic [7:0] operand [CHANNELS];
      logic [383:0] word;
      int source;
      int column;
      int position;
      logic [7:0] result;
      for (int c = 0; c < CHANNELS; c++) acc[c] = int'(signed'(bias[c]));
      for (int tap = 0; tap < TAPS; tap++) begin
        source = input_voxel(index, tap);
        if (source < 0) continue;
        column = x_of(source);
        for (int o = 0; o < CHANNELS; o++) begin
          position = 8 * source_byte(int'(shuffle[o]), column);
          operand[o] = input_word[source][position +: 8];
        end
        for (int c = 0; c < CHANNELS; c++)
          for (int i = 0; i < GROUP; i++)
            acc[c] += int'(signed'(weight[tap][c][i])) * int'(signed'(operand[GROUP * (c / GROUP) + i]));
      end
      word = '0;
      column = x_of(index);
      for (int c = 0; c < CHANNELS; c++) begin
        position = 8 * source_byte(c, column);
        result = requantize(acc[c], scale[c], shift[c], relu);
        word[position +: 8] = result;
      end
      return word;
    endfunction

    // Expected results and the read requests in schedule order, with the delivery record cleared
    function void prepare();
      logic [LANES-1:0] lanes;
      logic [20*LANES-1:0] addresses;
      int voxel;
      int source;
      int planned;
      planned = head_batches > 0 && head_batches < batches() ? head_batches : batches();
      expected = new[head_batches > 0 ? 0 : voxels()];
      foreach (expected[v]) expected[v] = expected_voxel(v);
      request_lanes.delete();
      request_addresses.delete();
      for (int b = 0; b < planned; b++)
        for (int tap = 0; tap < TAPS; tap++)
          for (int slot = 0; slot < SLOTS; slot++) begin
            lanes = '0;
            addresses = '0;
            for (int lane = 0; lane < LANES; lane++) begin
              voxel = SLOTS * (LANES * b + lane) + slot;
              if (voxel >= voxels()) continue;
              source = input_voxel(voxel, tap);
              if (source < 0) continue;
              lanes[lane] = 1'b1;
              addresses[20*lane +: 20] = input_address(source);
            end
            if (lanes != '0) begin
              request_lanes.push_back(lanes);
              request_addresses.push_back(addresses);
            end
          end
      written = new[voxels()];
      batch_writes = new[batches()];
      first_write = new[batches()];
      foreach (first_write[b]) first_write[b] = -1;
      results_seen = 0;
      current_batch = 0;
      last_result_edge = -1;
      requests_seen = 0;
    endfunction

    // A return word for the address: the input voxel, or noise outside the volume
    function logic [383:0] read_word(logic [19:0] address, Rng rng);
      int index;
      index = input_index(address);
      return index < voxels() && index < input_word.size() ? input_word[index] : rng.voxel();
    endfunction

    // Checks of an accepted read request; returns what is wrong, or an empty string
    function string check_request(logic [LANES-1:0] lanes, logic [20*LANES-1:0] addresses);
      logic [LANES-1:0] expected_lanes;
      logic [20*LANES-1:0] expected_addresses;
      string problems;
      problems = "";
      requests_seen++;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] === 1'b1 && input_index(addresses[20*lane +: 20]) >= voxels())
          problems = {problems, $sformatf(" lane %0d reads %h, outside the input volume;", lane, addresses[20*lane +: 20])};
      if (request_lanes.size() == 0)
        return {problems, $sformatf(" request %0d (lanes %b, addresses %h) is beyond the schedule;", requests_seen, lanes,
                                    addresses)};
      expected_lanes = request_lanes.pop_front();
      expected_addresses = request_addresses.pop_front();
      if (lanes !== expected_lanes)
        return {problems, $sformatf(" request %0d reads lanes %b at %h, the schedule lanes %b at %h;", requests_seen, lanes,
                                    addresses, expected_lanes, expected_addresses)};
      for (int lane = 0; lane < LANES; lane++)
        if (expected_lanes[lane] && addresses[20*lane +: 20] !== expected_addresses[20*lane +: 20])
          problems = {problems, $sformatf(" request %0d lane %0d reads %h, the schedule %h;", requests_seen, lane,
                                          addresses[20*lane +: 20], expected_addresses[20*lane +: 20])};
      return problems;
    endfunction

    // Checks of a result write: address, data, once only, batch order
    function string check_result(logic [19:0] address, logic [383:0] data, longint edge_number);
      int index;
      int batch;
      string problems;
      problems = "";
      index = output_index(address);
      if (index >= voxels()) return $sformatf(" write to %h, outside the %0d voxels at %h;", address, voxels(), out_base);
      if (index >= expected.size()) return $sformatf(" write to %h in a layer whose results must be held;", address);
      if (written[index]) return $sformatf(" voxel %0d (address %h) is written twice;", index, address);
      written[index] = 1'b1;
      results_seen++;
      if (data !== expected[index])
        problems = {problems, $sformatf(" voxel %0d (%0d,%0d,%0d) at %h:%s", index, x_of(index), y_of(index), z_of(index),
                                        address, channel_differences(data, expected[index], x_of(index)))};
      batch = index / BATCH_VOXELS;
      if (batch < current_batch)
        problems = {problems, $sformatf(" voxel %0d of batch %0d is written after a write of batch %0d;", index, batch,
                                        current_batch)};
      if (batch > current_batch) begin
        for (int b = current_batch; b < batch; b++)
          if (batch_writes[b] != batch_size(b))
            problems = {problems, $sformatf(" batch %0d writes while batch %0d has %0d of %0d voxels;", batch, b,
                                            batch_writes[b], batch_size(b))};
        current_batch = batch;
      end
      if (batch_writes[batch] == 0) first_write[batch] = edge_number;
      batch_writes[batch]++;
      if (results_seen == voxels()) last_result_edge = edge_number;
      return problems;
    endfunction

    function bit complete();
      return results_seen == voxels();
    endfunction
  endclass

  // Register image and the control processor's command queue. The image lets a layer write only what changed; the
  // entries that a core reset leaves undefined are dropped.
  class RegisterPort;
    logic [31:0] image [int];
    bit write [$];
    logic [15:0] address [$];
    logic [31:0] data [$];
    bit check [$];
    string what [$];
    int posted;

    function new();
      posted = 0;
      after_core_reset();
    endfunction

    function void after_core_reset();
      image.delete();
      image[REG_CONFIG] = 0;
      image[REG_SHAPE_X] = 1;
      image[REG_SHAPE_Y] = 1;
      image[REG_SHAPE_Z] = 1;
      image[REG_IN_BASE] = 0;
      image[REG_OUT_BASE] = 0;
      for (int o = 0; o < CHANNELS; o++) image[REG_SHUFFLE + 4 * o] = o;
    endfunction

    function void post(bit is_write, logic [15:0] where, logic [31:0] value, bit compare, string text);
      write.push_back(is_write);
      address.push_back(where);
      data.push_back(value);
      check.push_back(compare);
      what.push_back(text);
      posted++;
    endfunction

    function void post_write(logic [15:0] where, logic [31:0] value);
      post(1'b1, where, value, 1'b0, "");
    endfunction

    function void post_expect(logic [15:0] where, logic [31:0] value, string text);
      post(1'b0, where, value, 1'b1, text);
    endfunction

    function void write_changed(logic [15:0] where, logic [31:0] value);
      if (!image.exists(where) || image[where] !== value) begin
        post_write(where, value);
        image[where] = value;
      end
    endfunction

    function void configure(Layer layer);
      write_changed(REG_SHAPE_X, layer.width);
      write_changed(REG_SHAPE_Y, layer.height);
      write_changed(REG_SHAPE_Z, layer.depth);
      write_changed(REG_IN_BASE, layer.in_base);
      write_changed(REG_OUT_BASE, layer.out_base);
      write_changed(REG_CONFIG, layer.relu);
      for (int o = 0; o < CHANNELS; o++) write_changed(REG_SHUFFLE + 16'(4 * o), layer.shuffle[o]);
      for (int c = 0; c < CHANNELS; c++) begin
        write_changed(REG_BIAS + 16'(4 * c), layer.bias[c]);
        write_changed(REG_SCALE + 16'(4 * c), layer.scale[c]);
        write_changed(REG_SHIFT + 16'(4 * c), layer.shift[c]);
      end
    endfunction

    function void expect_reset_values(string when);
      post_expect(REG_STATUS, 0, {"STATUS ", when});
      post_expect(REG_CONFIG, 0, {"CONFIG ", when});
      post_expect(REG_SHAPE_X, 1, {"SHAPE_X ", when});
      post_expect(REG_SHAPE_Y, 1, {"SHAPE_Y ", when});
      post_expect(REG_SHAPE_Z, 1, {"SHAPE_Z ", when});
      post_expect(REG_IN_BASE, 0, {"IN_BASE ", when});
      post_expect(REG_OUT_BASE, 0, {"OUT_BASE ", when});
      for (int o = 0; o < CHANNELS; o++) post_expect(REG_SHUFFLE + 16'(4 * o), o, {"SHUFFLE ", when});
    endfunction
  endclass

endpackage
