// Self-checking top-level testbench of the refiner
`timescale 1ns/1ps

module mvr_tb;

  localparam int WIN = 0;
  localparam int CUR = 1;
  localparam int VIN = 2;
  localparam int WINDOW_ROWS = 14;
  localparam int BLOCK_ROWS = 8;
  localparam int MAX_ERRORS = 40;

  // Clocks, resets and ports
  real clk_period;
  real ring_period;
  real ring_phase;

  logic clk;
  logic rst_n;
  logic win_valid;
  logic win_ready;
  logic [127:0] win_data;
  logic cur_valid;
  logic cur_ready;
  logic [63:0] cur_data;
  logic vin_valid;
  logic vin_ready;
  logic [31:0] vin_data;
  logic vout_valid;
  logic vout_ready;
  logic [31:0] vout_data;
  logic pt_in_valid;
  logic [271:0] pt_in_data;
  logic pt_out_valid;
  logic [271:0] pt_out_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  mvr dut (
    .clk(clk),
    .rst_n(rst_n),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_data(win_data),
    .cur_valid(cur_valid),
    .cur_ready(cur_ready),
    .cur_data(cur_data),
    .vin_valid(vin_valid),
    .vin_ready(vin_ready),
    .vin_data(vin_data),
    .vout_valid(vout_valid),
    .vout_ready(vout_ready),
    .vout_data(vout_data),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control and failure reporting
  string test_name;
  int errors;
  string first_error;
  longint cycle;
  longint watchdog_cycles;
  bit concluded;

  task automatic fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= MAX_ERRORS)
      $display("%0t ERROR %s", $realtime, message);
  endtask

  task automatic conclude();
    if (concluded)
      return;
    concluded = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s, first: %s", errors, test_name, first_error);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  // Case sets
  int entries;
  logic [31:0] count_file [0:0];
  logic [31:0] threshold_file [0:0];
  logic [31:0] vin_mem [0:63];
  logic [127:0] win_mem [0:64*WINDOW_ROWS-1];
  logic [63:0] cur_mem [0:64*BLOCK_ROWS-1];
  logic [127:0] picture_mem [0:64*WINDOW_ROWS-1];
  logic [31:0] expect_main [0:63];
  logic [31:0] expect_other [0:63];
  logic [15:0] threshold_main;
  logic [15:0] threshold_other;
  bit other_valid;

  // Sentinels show a file that was missing or short
  task automatic read_value(input string path, output logic [15:0] value);
    threshold_file[0] = 32'hFFFF_FFFF;
    $readmemh(path, threshold_file);
    if (threshold_file[0][31:16] != 16'h0000) begin
      fail($sformatf("cannot read %s", path));
      conclude();
    end
    value = threshold_file[0][15:0];
  endtask

  logic [31:0] words [0:63];

  task automatic read_expectations(input string path, input bit other);
    for (int i = 0; i < 64; i++)
      words[i] = 32'hDEAD_0BAD;
    $readmemh(path, words);
    if (words[entries-1] === 32'hDEAD_0BAD) begin
      fail($sformatf("cannot read %s", path));
      conclude();
    end
    for (int i = 0; i < 64; i++) begin
      if (other)
        expect_other[i] = words[i];
      else
        expect_main[i] = words[i];
    end
  endtask

  task automatic load_inputs(input string set);
    string folder;
    folder = {"tests/cases/", set, "/"};
    count_file[0] = 0;
    $readmemh({folder, "count.hex"}, count_file);
    entries = int'(count_file[0]);
    if (entries < 1 || entries > 64) begin
      fail($sformatf("cannot read %scount.hex", folder));
      conclude();
    end
    vin_mem[entries-1] = 32'hDEAD_0BAD;
    win_mem[entries*WINDOW_ROWS-1] = {4{32'hDEAD_0BAD}};
    cur_mem[entries*BLOCK_ROWS-1] = {2{32'hDEAD_0BAD}};
    $readmemh({folder, "vin.hex"}, vin_mem);
    $readmemh({folder, "win.hex"}, win_mem);
    $readmemh({folder, "cur.hex"}, cur_mem);
    if (vin_mem[entries-1] === 32'hDEAD_0BAD || win_mem[entries*WINDOW_ROWS-1] === {4{32'hDEAD_0BAD}}
        || cur_mem[entries*BLOCK_ROWS-1] === {2{32'hDEAD_0BAD}}) begin
      fail($sformatf("cannot read the inputs in %s", folder));
      conclude();
    end
  endtask

  // The pass-through bus carries rows of the textured picture in every run
  task automatic load_picture();
    picture_mem[64*WINDOW_ROWS-1] = {4{32'hDEAD_0BAD}};
    $readmemh("tests/cases/texture/win.hex", picture_mem);
    if (picture_mem[64*WINDOW_ROWS-1] === {4{32'hDEAD_0BAD}}) begin
      fail("cannot read tests/cases/texture/win.hex");
      conclude();
    end
  endtask

  // Threshold epochs, one per value that the ring register took
  realtime epoch_time [$];
  logic [15:0] epoch_value [$];
  int epoch_now;
  realtime landing_ns;
  int results_main_only;
  int results_other_only;

  function automatic bit expectation_for(input logic [15:0] value, input int entry, output logic [31:0] word);
    word = 32'h0;
    if (value == threshold_main) begin
      word = expect_main[entry];
      return 1;
    end
    if (other_valid && value == threshold_other) begin
      word = expect_other[entry];
      return 1;
    end
    return 0;
  endfunction

  // A block uses the threshold landed at its start, which lies between the
  // arrival of its last input and its result. A write lands within
  // landing_ns, and the epochs of successive results never go back.
  task automatic check_result(input int index, input logic [31:0] got, input realtime start_low, input realtime start_high);
    int entry;
    int low;
    int high;
    int matched;
    string candidates;
    logic [31:0] word;
    entry = index % entries;
    low = 0;
    high = 0;
    matched = -1;
    candidates = "";
    for (int e = 0; e < epoch_time.size(); e++) begin
      if (epoch_time[e] + landing_ns <= start_low)
        low = e;
      if (epoch_time[e] <= start_high)
        high = e;
    end
    if (low < epoch_now)
      low = epoch_now;
    for (int e = low; e <= high && matched < 0; e++) begin
      if (!expectation_for(epoch_value[e], entry, word))
        candidates = {candidates, $sformatf(" (none for threshold %04h)", epoch_value[e])};
      else if (word === got)
        matched = e;
      else
        candidates = {candidates, $sformatf(" %08h (threshold %04h)", word, epoch_value[e])};
    end
    if (matched < 0) begin
      fail($sformatf("result %0d (entry %0d) is %08h, expected%s", index, entry, got,
                     high < low ? " nothing: threshold went back" : candidates));
      return;
    end
    epoch_now = matched;
    if (other_valid && expect_main[entry] != expect_other[entry]) begin
      if (got === expect_main[entry])
        results_main_only++;
      else
        results_other_only++;
    end
  endtask

  // Counter history for the status registers
  realtime history_time [$];
  int history_vectors [$];
  int history_vectors_session [$];
  int history_singular [$];
  int history_singular_session [$];
  int total_vectors;
  int total_singular;
  int session_vectors;
  int session_singular;
  realtime ring_release_time;
  realtime status_window_ns;
  int status_reads;

  task automatic record_counters(input realtime at);
    history_time.push_back(at);
    history_vectors.push_back(total_vectors);
    history_vectors_session.push_back(session_vectors);
    history_singular.push_back(total_singular);
    history_singular_session.push_back(session_singular);
  endtask

  // Whether the core counters restart with rst_n is left open, so both
  // counts are accepted. A read may be torn between two snapshots.
  task automatic check_status(input logic [2:0] address, input logic [15:0] value, input realtime at);
    int first;
    int count;
    bit full_match;
    bit high_match;
    bit low_match;
    string seen;
    status_reads++;
    first = 0;
    for (int i = 0; i < history_time.size(); i++) begin
      if (history_time[i] <= at - status_window_ns)
        first = i;
    end
    full_match = 0;
    high_match = 0;
    low_match = 0;
    seen = "";
    if (at - ring_release_time <= status_window_ns)
      full_match = (value == 16'h0000);
    for (int i = first; i < history_time.size() && history_time[i] <= at; i++) begin
      for (int j = 0; j < 2; j++) begin
        if (address == 3'd2)
          count = (j == 0) ? history_vectors[i] : history_vectors_session[i];
        else
          count = (j == 0) ? history_singular[i] : history_singular_session[i];
        if (value == count[15:0])
          full_match = 1;
        if (value[15:8] == count[15:8])
          high_match = 1;
        if (value[7:0] == count[7:0])
          low_match = 1;
        if (i == first || i + 1 >= history_time.size() || history_time[i+1] > at)
          seen = {seen, $sformatf(" %0d", count)};
      end
    end
    if (!full_match && !(high_match && low_match))
      fail($sformatf("register %0d reads %0d, counts around then:%s", address, value, seen));
  endtask

  // Stream producers
  int rows_of [3];
  int next_item [3];
  int next_row [3];
  bit offer [3];
  bit ready_seen [3];
  int done_items [3];
  int allow_items [3];
  int gap_percent [3];
  bit traffic_on;
  bit idle_data_held;
  int item_limit;
  longint release_cycle [];
  realtime inputs_done_time [];

  // Result consumer and scoreboard
  int vout_ready_percent;
  bit vout_ready_low;
  bit vout_valid_seen;
  logic [31:0] vout_data_seen;
  int out_count;
  realtime start_low;
  int measure_from;
  longint measure_first_cycle;
  longint measure_last_cycle;

  // Reset tracking on clk
  bit checking;
  bit core_reset_hit;
  int since_release;

  // Pass-through model
  int pt_mode;
  int pt_index;
  bit pt_valid_1;
  bit pt_valid_2;
  logic [271:0] pt_data_1;
  logic [271:0] pt_data_2;
  bit pt_data_known;
  int pt_beats_out;

  function automatic logic [271:0] picture_word(input int index);
    int rows;
    int first;
    rows = 64 * WINDOW_ROWS;
    first = (3 * index) % rows;
    return {picture_mem[(first+2) % rows][15:0], picture_mem[(first+1) % rows], picture_mem[first]};
  endfunction

  function automatic logic [271:0] random_word();
    logic [271:0] word;
    for (int i = 0; i < 9; i++)
      word[32*i +: 32] = $urandom;
    word[271:256] = 16'($urandom);
    return word;
  endfunction

  task automatic restart_session(input realtime at);
    for (int s = 0; s < 3; s++) begin
      next_item[s] = 0;
      next_row[s] = 0;
      offer[s] = 0;
      ready_seen[s] = 0;
      done_items[s] = 0;
    end
    for (int i = 0; i < inputs_done_time.size(); i++)
      inputs_done_time[i] = 0;
    vout_valid_seen = 0;
    out_count = 0;
    start_low = 0;
    session_vectors = 0;
    session_singular = 0;
    record_counters(at);
  endtask

  task automatic input_done(input int s, input realtime at);
    int item;
    item = next_item[s];
    done_items[s]++;
    if (item < inputs_done_time.size() && inputs_done_time[item] < at)
      inputs_done_time[item] = at;
  endtask

  task automatic accept_result(input logic [31:0] word, input realtime at);
    int index;
    index = out_count;
    if (index >= item_limit) begin
      fail($sformatf("result %08h beyond the %0d items offered", word, item_limit));
    end else if (done_items[WIN] <= index || done_items[CUR] <= index || done_items[VIN] <= index) begin
      fail($sformatf("result %0d (%08h) before its inputs were complete", index, word));
    end else begin
      if (index < inputs_done_time.size() && inputs_done_time[index] > start_low)
        start_low = inputs_done_time[index];
      check_result(index, word, start_low, at);
    end
    if (index == measure_from)
      measure_first_cycle = cycle;
    measure_last_cycle = cycle;
    out_count++;
    total_vectors++;
    session_vectors++;
    if (word[31]) begin
      total_singular++;
      session_singular++;
    end
    record_counters(at);
  endtask

  function automatic bit may_offer(input int s);
    int item;
    item = next_item[s];
    if (!traffic_on || item >= item_limit || item >= allow_items[s])
      return 0;
    if (item < release_cycle.size() && cycle < release_cycle[item])
      return 0;
    return 1;
  endfunction

  function automatic logic [127:0] beat_of(input int s);
    int entry;
    entry = next_item[s] % entries;
    case (s)
      WIN: return win_mem[entry*WINDOW_ROWS + next_row[s]];
      CUR: return {64'h0, cur_mem[entry*BLOCK_ROWS + next_row[s]]};
      default: return {96'h0, vin_mem[entry]};
    endcase
  endfunction

  task automatic drive_streams(input bit in_reset);
    logic [127:0] beat;
    for (int s = 0; s < 3; s++) begin
      if (!offer[s]) begin
        if (in_reset)
          offer[s] = may_offer(s);
        else
          offer[s] = may_offer(s) && ($urandom % 100 >= gap_percent[s]);
      end
      beat = offer[s] ? beat_of(s) : {$urandom, $urandom, $urandom, $urandom};
      case (s)
        WIN: begin
          win_valid <= offer[s];
          if (offer[s] || !idle_data_held)
            win_data <= beat;
        end
        CUR: begin
          cur_valid <= offer[s];
          if (offer[s] || !idle_data_held)
            cur_data <= beat[63:0];
        end
        default: begin
          vin_valid <= offer[s];
          if (offer[s] || !idle_data_held)
            vin_data <= beat[31:0];
        end
      endcase
    end
    vout_ready <= !vout_ready_low && ($urandom % 100 < vout_ready_percent);
  endtask

  // The controller holds pt_in_valid low until 3 clk cycles after rst_n is released
  task automatic drive_pass_through(input bit in_reset);
    bit valid;
    bit allowed;
    allowed = !in_reset && since_release >= 3;
    case (pt_mode)
      1: valid = allowed && (cycle % 3 == 0);
      2: valid = allowed && (since_release == 3 || $urandom % 3 == 0);
      default: valid = 0;
    endcase
    pt_in_valid <= valid;
    if (valid) begin
      pt_in_data <= picture_word(pt_index);
      pt_index++;
    end else if (pt_mode == 2) begin
      pt_in_data <= random_word();
    end
  endtask

  // Model of the two bus stages as they stand after the last rising edge
  task automatic check_pass_through(input bit stage_reset);
    if (stage_reset) begin
      pt_valid_1 = 0;
      pt_valid_2 = 0;
    end else begin
      if (pt_valid_1) begin
        pt_data_2 = pt_data_1;
        pt_data_known = 1;
      end
      pt_valid_2 = pt_valid_1;
      pt_valid_1 = (pt_in_valid === 1'b1);
      if (pt_valid_1)
        pt_data_1 = pt_in_data;
    end
    if (pt_out_valid !== pt_valid_2)
      fail($sformatf("pt_out_valid is %b, expected %b", pt_out_valid, pt_valid_2));
    else if (pt_data_known && pt_out_data !== pt_data_2)
      fail($sformatf("pt_out_data is %h, expected %h (valid %b)", pt_out_data, pt_data_2, pt_valid_2));
    if (pt_valid_2)
      pt_beats_out++;
  endtask

  always @(negedge rst_n)
    core_reset_hit = 1;

  // Everything on clk is sampled and driven at the falling edge, so that
  // zero-delay netlists and the RTL see the same order of events. A
  // transfer happened at the rising edge before when valid and ready were
  // both high at the falling edge before that and no reset came between.
  always @(negedge clk) begin : clk_domain
    bit hit;
    bit in_reset;
    bit quiet;
    realtime edge_time;
    cycle++;
    edge_time = $realtime - clk_period / 2.0;
    hit = core_reset_hit;
    core_reset_hit = 0;
    in_reset = (rst_n !== 1'b1) || hit;
    if (rst_n !== 1'b1)
      since_release = 0;
    else if (since_release < 1000)
      since_release++;
    quiet = in_reset || since_release <= 2;

    if (checking) begin
      if (!in_reset) begin
        for (int s = 0; s < 3; s++) begin
          if (offer[s] && ready_seen[s]) begin
            offer[s] = 0;
            next_row[s]++;
            if (next_row[s] == rows_of[s]) begin
              input_done(s, edge_time);
              next_item[s]++;
              next_row[s] = 0;
            end
          end
        end
        if (vout_valid_seen && vout_ready === 1'b1) begin
          accept_result(vout_data_seen, edge_time);
        end else if (vout_valid_seen) begin
          if (vout_valid !== 1'b1)
            fail("vout_valid dropped before the result was taken");
          else if (vout_data !== vout_data_seen)
            fail($sformatf("vout_data changed from %08h to %08h before it was taken", vout_data_seen, vout_data));
        end
      end else begin
        restart_session(edge_time);
      end

      if (quiet) begin
        if (win_ready !== 1'b0 || cur_ready !== 1'b0 || vin_ready !== 1'b0)
          fail($sformatf("ready high or unknown in core reset or the two cycles after it (win %b cur %b vin %b)", win_ready, cur_ready, vin_ready));
        if (vout_valid !== 1'b0)
          fail($sformatf("vout_valid is %b in core reset or the two cycles after it", vout_valid));
        if (pt_out_valid !== 1'b0)
          fail($sformatf("pt_out_valid is %b in core reset or the two cycles after it", pt_out_valid));
      end else if ($isunknown({win_ready, cur_ready, vin_ready, vout_valid, pt_out_valid})) begin
        fail("a ready or valid output is unknown");
      end

      ready_seen[WIN] = !in_reset && (win_ready === 1'b1);
      ready_seen[CUR] = !in_reset && (cur_ready === 1'b1);
      ready_seen[VIN] = !in_reset && (vin_ready === 1'b1);
      vout_valid_seen = !in_reset && (vout_valid === 1'b1);
      vout_data_seen = vout_data;
      check_pass_through(quiet);
    end

    drive_streams(in_reset);
    drive_pass_through(in_reset);

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles (%0d results)", test_name, cycle, out_count));
      conclude();
    end
    if (errors > MAX_ERRORS)
      conclude();
  end

  // Ring model: one node, beats registered once
  bit ring_checking;
  bit ring_busy;
  bit ring_reset_hit;
  int ring_since_release;
  int ring_beat;
  logic [7:0] ring_header;
  logic [7:0] ring_high;
  bit ring_serve;
  logic [15:0] model_threshold;
  bit ring_expect_valid;
  logic [7:0] ring_expect_data;
  int ring_expect_kind;
  logic [2:0] status_address;
  logic [7:0] status_high;
  realtime status_time;
  int ring_frames_out;

  task automatic add_epoch(input logic [15:0] value);
    epoch_time.push_back($realtime);
    epoch_value.push_back(value);
  endtask

  always @(negedge ring_rst_n) begin
    ring_reset_hit = 1;
    model_threshold = 16'h0000;
    add_epoch(16'h0000);
  end

  always @(posedge ring_rst_n)
    ring_release_time = $realtime;

  task automatic serve_read(input int beat);
    logic [15:0] value;
    logic [2:0] address;
    address = ring_header[6:4];
    case (address)
      3'd0: value = 16'h4D56;
      3'd1: value = model_threshold;
      3'd2, 3'd3: value = 16'h0000;
      default: value = 16'h0000;
    endcase
    if (address == 3'd2 || address == 3'd3) begin
      ring_expect_kind = beat;
      status_address = address;
      if (beat == 1)
        status_time = $realtime;
    end else begin
      ring_expect_data = (beat == 1) ? value[15:8] : value[7:0];
    end
  endtask

  always @(posedge ring_clk) begin : ring_node_model
    bit node_reset;
    if (ring_rst_n !== 1'b1)
      ring_since_release = 0;
    else if (ring_since_release < 1000)
      ring_since_release++;
    node_reset = (ring_rst_n !== 1'b1) || ring_reset_hit || ring_since_release <= 2;
    ring_reset_hit = 0;
    ring_expect_kind = 0;
    if (node_reset) begin
      ring_expect_valid = 0;
      ring_beat = 0;
    end else if (ring_in_valid === 1'b1) begin
      ring_expect_valid = 1;
      ring_expect_data = ring_in_data;
      case (ring_beat)
        0: begin
          ring_header = ring_in_data;
          ring_expect_data[3:0] = ring_in_data[3:0] - 4'd1;
          ring_serve = (ring_in_data[3:0] == 4'd0);
          ring_beat = 1;
        end
        1: begin
          ring_high = ring_in_data;
          if (ring_serve && !ring_header[7])
            serve_read(1);
          ring_beat = 2;
        end
        default: begin
          if (ring_serve && ring_header[7] && ring_header[6:4] == 3'd1) begin
            model_threshold = {ring_high, ring_in_data};
            add_epoch(model_threshold);
          end
          if (ring_serve && !ring_header[7])
            serve_read(2);
          ring_beat = 0;
          ring_frames_out++;
        end
      endcase
    end else begin
      ring_expect_valid = 0;
      ring_beat = 0;
    end
  end

  always @(negedge ring_clk) begin : ring_check
    if (ring_checking) begin
      if (ring_rst_n !== 1'b1) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid is %b in ring reset", ring_out_valid));
      end else if (ring_out_valid !== ring_expect_valid) begin
        fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid, ring_expect_valid));
      end else if (ring_expect_valid) begin
        case (ring_expect_kind)
          1: status_high = ring_out_data;
          2: check_status(status_address, {status_high, ring_out_data}, status_time);
          default: begin
            if (ring_out_data !== ring_expect_data)
              fail($sformatf("ring_out_data is %02h, expected %02h", ring_out_data, ring_expect_data));
          end
        endcase
      end
    end
  end

  // Ring frames; the caller holds ring_busy
  task automatic ring_frame(input bit write, input logic [2:0] address, input logic [15:0] data,
                            input logic [3:0] hop, input bit last);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, address, hop};
    @(negedge ring_clk);
    ring_in_data = data[15:8];
    @(negedge ring_clk);
    ring_in_data = data[7:0];
    if (last) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
    end
  endtask

  task automatic ring_acquire();
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1;
  endtask

  task automatic ring_write(input logic [2:0] address, input logic [15:0] data, input logic [3:0] hop);
    ring_acquire();
    ring_frame(1'b1, address, data, hop, 1'b1);
    ring_busy = 0;
  endtask

  task automatic ring_read(input logic [2:0] address, input logic [3:0] hop);
    ring_acquire();
    ring_frame(1'b0, address, 16'($urandom), hop, 1'b1);
    ring_busy = 0;
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Status poller
  bit poll_on;
  int poll_gap;

  initial begin : poller
    logic [2:0] order [8];
    int index;
    order = '{3'd2, 3'd3, 3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd7};
    index = 0;
    forever begin
      @(negedge ring_clk);
      if (poll_on && !ring_busy) begin
        ring_busy = 1;
        for (int i = 0; i < 4; i++)
          ring_frame(1'b0, order[(index + i) % 8], 16'($urandom), 4'd0, i == 3);
        index = (index + 4) % 8;
        ring_busy = 0;
        repeat (poll_gap) @(negedge ring_clk);
      end
    end
  end

  // Resets at their minimum length; both are asserted and released away
  // from the clk edges
  task automatic core_reset(input int cycles, input int items = -1);
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    if (items >= 0)
      set_items(items);
    repeat (cycles) @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    #(4.0 * ring_period);
    ring_rst_n = 1'b1;
  endtask

  // Ring reset with a write frame starting at its release. The synchronizer
  // holds the node for two more edges, so these beats must be ignored. The
  // caller holds ring_busy.
  task automatic ring_reset_early_frame();
    @(negedge ring_clk);
    #(ring_period / 4.0);
    ring_rst_n = 1'b0;
    #(3.5 * ring_period);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 3'd1, 4'd0};
    #(ring_period / 2.0);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_in_data = 8'hA5;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_cycles(3);
  endtask

  task automatic both_reset();
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(4.0 * ring_period);
    ring_rst_n = 1'b1;
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_results(input int count, input int limit, input string what);
    longint start;
    start = cycle;
    while (out_count < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d results after %0d cycles", what, out_count, count, limit));
        conclude();
      end
    end
  endtask

  // Threshold write, read back and landing
  task automatic configure(input logic [15:0] threshold);
    ring_write(3'd1, threshold, 4'd0);
    ring_read(3'd1, 4'd0);
    ring_read(3'd0, 4'd0);
    ring_cycles(20);
  endtask

  task automatic set_items(input int count);
    item_limit = count;
    release_cycle = new[count];
    inputs_done_time = new[count];
    for (int i = 0; i < count; i++) begin
      release_cycle[i] = 0;
      inputs_done_time[i] = 0;
    end
    for (int s = 0; s < 3; s++)
      allow_items[s] = count;
  endtask

  task automatic stream_gaps(input int percent);
    for (int s = 0; s < 3; s++)
      gap_percent[s] = percent;
  endtask

  // Drain, quiet check and final counters
  task automatic finish_traffic(input int limit);
    wait_results(item_limit, limit, "results missing at the end");
    clk_cycles(200);
    if (out_count != item_limit)
      fail($sformatf("%0d results for %0d items", out_count, item_limit));
  endtask

  task automatic final_status();
    poll_on = 0;
    ring_cycles(int'(status_window_ns / ring_period) + 4);
    ring_read(3'd2, 4'd0);
    ring_read(3'd3, 4'd0);
    ring_read(3'd1, 4'd0);
    ring_read(3'd0, 4'd0);
    ring_cycles(4);
  endtask

  // Runs
  task automatic run_workload();
    longint span;
    real per_vector;
    load_inputs("texture");
    read_value("tests/cases/texture/threshold.hex", threshold_main);
    read_expectations("tests/cases/texture/vout.hex", 0);
    idle_data_held = 1;
    pt_mode = 1;
    poll_gap = 12;
    configure(threshold_main);
    set_items(512);
    measure_from = 64;
    poll_on = 1;
    traffic_on = 1;
    finish_traffic(20000);
    final_status();
    span = measure_last_cycle - measure_first_cycle;
    per_vector = real'(span) / real'(item_limit - 1 - measure_from);
    $display("FIGURE cycles_per_vector %0.3f", per_vector);
    if (per_vector > 32.0)
      fail($sformatf("%0.3f cycles per refined vector, the limit is 32", per_vector));
  endtask

  task automatic run_quarter();
    longint base;
    load_inputs("still");
    read_value("tests/cases/still/threshold.hex", threshold_main);
    read_expectations("tests/cases/still/vout.hex", 0);
    idle_data_held = 1;
    pt_mode = 1;
    poll_gap = 12;
    configure(threshold_main);
    set_items(120);
    base = cycle + 2;
    for (int i = 0; i < item_limit; i++)
      release_cycle[i] = base + 128 * i;
    poll_on = 1;
    traffic_on = 1;
    finish_traffic(20000);
    final_status();
  endtask

  task automatic run_idle();
    load_inputs("texture");
    read_value("tests/cases/texture/threshold.hex", threshold_main);
    read_expectations("tests/cases/texture/vout.hex", 0);
    idle_data_held = 1;
    pt_mode = 0;
    poll_gap = 0;
    configure(threshold_main);
    set_items(0);
    poll_on = 1;
    ring_cycles(1600);
    final_status();
    if (status_reads < 200)
      fail($sformatf("only %0d status reads in the idle run", status_reads));
  endtask

  task automatic run_special(input string set, input int items, input int gaps, input int ready);
    load_inputs(set);
    read_value({"tests/cases/", set, "/threshold.hex"}, threshold_main);
    read_expectations({"tests/cases/", set, "/vout.hex"}, 0);
    pt_mode = 2;
    poll_gap = 20;
    configure(threshold_main);
    set_items(items);
    stream_gaps(gaps);
    vout_ready_percent = ready;
    vout_ready_low = 1;
    poll_on = 1;
    traffic_on = 1;
    clk_cycles(400);
    vout_ready_low = 0;
    finish_traffic(30000);
    final_status();
  endtask

  // Windows and blocks a full buffer ahead, so that their writes meet second-pass reads
  task automatic run_buffer_ahead();
    longint start;
    load_inputs("texture");
    read_value("tests/cases/texture/threshold.hex", threshold_main);
    read_expectations("tests/cases/texture/vout.hex", 0);
    pt_mode = 2;
    configure(threshold_main);
    set_items(192);
    allow_items[VIN] = 0;
    traffic_on = 1;
    start = cycle;
    while (done_items[WIN] < 64 || done_items[CUR] < 64) begin
      @(negedge clk);
      if (cycle - start > 3000) begin
        fail($sformatf("the block took %0d windows and %0d blocks, not 64 each", done_items[WIN], done_items[CUR]));
        conclude();
      end
    end
    clk_cycles(300);
    if (done_items[WIN] != 64 || done_items[CUR] != 64 || out_count != 0)
      fail($sformatf("%0d windows and %0d blocks taken without vectors", done_items[WIN], done_items[CUR]));
    gap_percent[VIN] = 30;
    allow_items[VIN] = item_limit;
    finish_traffic(20000);
    final_status();
  endtask

  // Block then idle frames, inputs completing at every phase of the frame, random gaps
  task automatic run_gaps();
    longint base;
    load_inputs("texture");
    read_value("tests/cases/texture/threshold.hex", threshold_main);
    read_expectations("tests/cases/texture/vout.hex", 0);
    pt_mode = 2;
    configure(threshold_main);
    set_items(128);
    base = cycle + 2;
    for (int i = 0; i < 24; i++)
      release_cycle[i] = base + 128 * i;
    base = base + 128 * 24;
    for (int i = 24; i < 64; i++)
      release_cycle[i] = base + 33 * (i - 24);
    stream_gaps(70);
    traffic_on = 1;
    while (next_item[WIN] < 24)
      @(negedge clk);
    stream_gaps(0);
    while (next_item[WIN] < 64 || next_item[CUR] < 64 || next_item[VIN] < 64)
      @(negedge clk);
    stream_gaps(40);
    vout_ready_percent = 60;
    finish_traffic(20000);
    final_status();
  endtask

  // Core reset alone in mid-traffic, with a written threshold that must survive it
  task automatic run_core_reset();
    longint start;
    int count;
    load_inputs("thr_change");
    read_value("tests/cases/thr_change/alt_threshold.hex", threshold_main);
    read_expectations("tests/cases/thr_change/vout_alt.hex", 0);
    pt_mode = 2;
    poll_gap = 16;
    configure(threshold_main);
    set_items(200);
    stream_gaps(10);
    vout_ready_percent = 90;
    poll_on = 1;
    traffic_on = 1;

    wait_results(10, 3000, "before the first reset");
    start = cycle;
    while (!(next_row[WIN] >= 4 && next_row[WIN] <= 10 && next_row[CUR] >= 2 && next_row[CUR] <= 6)) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail("no cycle found with a window and a block half sent");
        conclude();
      end
    end
    core_reset(4);

    wait_results(20, 4000, "after the first reset");
    vout_ready_low = 1;
    clk_cycles(150);
    while (next_row[WIN] == 0)
      @(negedge clk);
    if (vout_valid !== 1'b1)
      fail("no result waiting before the second reset");
    core_reset(4);
    vout_ready_low = 0;

    // Core reset at each offset of the configuration transfer after a write
    wait_results(5, 4000, "after the second reset");
    for (int offset = 0; offset < 24; offset++) begin
      ring_write(3'd1, threshold_main, 4'd0);
      clk_cycles(offset);
      core_reset(4);
      wait_results(3, 2000, $sformatf("after the reset at offset %0d", offset));
    end

    // Core reset at each cycle of the frame, counted from a result
    vout_ready_percent = 100;
    for (int offset = 0; offset < 32; offset++) begin
      wait_results(3, 2000, $sformatf("before the reset at frame cycle %0d", offset));
      count = out_count;
      while (out_count == count)
        @(negedge clk);
      clk_cycles(offset);
      core_reset(4);
    end

    core_reset(4, 96);
    finish_traffic(10000);
    final_status();
  endtask

  // Ring reset alone at each offset of a configuration transfer
  task automatic run_ring_reset();
    load_inputs("special_thr");
    read_value("tests/cases/special_thr/threshold.hex", threshold_main);
    read_expectations("tests/cases/special_thr/vout.hex", 0);
    read_value("tests/cases/special/threshold.hex", threshold_other);
    read_expectations("tests/cases/special/vout.hex", 1);
    other_valid = 1;
    pt_mode = 2;
    configure(threshold_main);
    set_items(600);
    traffic_on = 1;

    ring_acquire();
    ring_reset_early_frame();
    ring_frame(1'b0, 3'd1, 16'($urandom), 4'd0, 1'b1);
    ring_busy = 0;

    for (int offset = 0; offset < 64; offset++) begin
      ring_acquire();
      ring_frame(1'b1, 3'd1, threshold_main, 4'd0, 1'b1);
      clk_cycles(offset);
      #(clk_period / 8.0);
      ring_reset();
      ring_cycles(4);
      ring_frame(1'b0, 3'd1, 16'($urandom), 4'd0, offset % 4 != 0);
      if (offset % 4 == 0) begin
        ring_frame(1'b0, 3'd0, 16'($urandom), 4'd0, 1'b0);
        ring_frame(1'b0, 3'd2, 16'($urandom), 4'd0, 1'b1);
      end
      ring_busy = 0;
      if (offset % 8 == 7)
        ring_cycles(30);
    end

    // Frames for other nodes pass with hop decremented and change nothing here
    for (int hop = 1; hop < 16; hop++) begin
      ring_write(3'd1, 16'($urandom), 4'(hop));
      ring_read(3'(hop % 8), 4'(hop));
    end
    ring_read(3'd1, 4'd0);

    // A frame cut by a gap is dropped
    ring_acquire();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 3'd1, 4'd0};
    @(negedge ring_clk);
    ring_in_data = 8'h5A;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 3'd1, 4'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_busy = 0;
    ring_read(3'd1, 4'd0);

    // Read-only and unused registers ignore writes
    ring_write(3'd0, 16'h1234, 4'd0);
    ring_read(3'd0, 4'd0);
    for (int address = 4; address < 8; address++) begin
      ring_write(3'(address), 16'hFFFF, 4'd0);
      ring_read(3'(address), 4'd0);
    end

    // Back-to-back frames are served in order
    ring_acquire();
    ring_frame(1'b1, 3'd1, threshold_main, 4'd0, 1'b0);
    ring_frame(1'b0, 3'd1, 16'($urandom), 4'd0, 1'b0);
    ring_frame(1'b0, 3'd0, 16'($urandom), 4'd0, 1'b1);
    ring_busy = 0;

    // The written value must be used again once it has landed
    ring_cycles(20);
    item_limit = (next_item[WIN] > next_item[CUR] ? next_item[WIN] : next_item[CUR]) + 80;
    for (int s = 0; s < 3; s++)
      allow_items[s] = item_limit;
    finish_traffic(10000);
    final_status();
  endtask

  // Threshold change during traffic
  task automatic run_thr_change();
    load_inputs("thr_change");
    read_value("tests/cases/thr_change/threshold.hex", threshold_main);
    read_expectations("tests/cases/thr_change/vout.hex", 0);
    read_value("tests/cases/thr_change/alt_threshold.hex", threshold_other);
    read_expectations("tests/cases/thr_change/vout_alt.hex", 1);
    other_valid = 1;
    pt_mode = 2;
    poll_gap = 16;
    configure(threshold_main);
    set_items(320);
    stream_gaps(5);
    poll_on = 1;
    traffic_on = 1;
    wait_results(64, 4000, "before the threshold change");
    ring_write(3'd1, threshold_other, 4'd0);

    // Blocks around each write may take either value, but each one value throughout
    wait_results(128, 4000, "after the threshold change");
    for (int i = 0; i < 40; i++) begin
      ring_write(3'd1, (i % 2 == 0) ? threshold_main : threshold_other, 4'd0);
      ring_cycles(2 + $urandom % 24);
    end
    ring_write(3'd1, threshold_other, 4'd0);
    finish_traffic(10000);
    final_status();
    if (results_main_only == 0 || results_other_only == 0)
      fail($sformatf("%0d results show the old threshold and %0d the new one", results_main_only, results_other_only));
  endtask

  // Resets at their minimum length, alone and together, traffic restarting after each
  task automatic run_resets();
    load_inputs("texture");
    read_value("tests/cases/texture/threshold.hex", threshold_main);
    read_expectations("tests/cases/texture/vout.hex", 0);
    pt_mode = 2;
    configure(threshold_main);
    set_items(80);
    stream_gaps(10);
    vout_ready_percent = 85;
    traffic_on = 1;
    for (int round = 0; round < 9; round++) begin
      wait_results(4 + 3 * round, 4000, $sformatf("before reset %0d", round));
      clk_cycles(round * 7);
      case (round % 3)
        0: core_reset(4);
        1: begin
          ring_acquire();
          if (round == 4) begin
            ring_reset_early_frame();
          end else begin
            #(clk_period * (0.3 + round));
            ring_reset();
            ring_cycles(4);
          end
          ring_frame(1'b1, 3'd1, threshold_main, 4'd0, 1'b0);
          ring_frame(1'b0, 3'd1, 16'($urandom), 4'd0, 1'b0);
          ring_frame(1'b0, 3'd0, 16'($urandom), 4'd0, 1'b1);
          ring_busy = 0;
        end
        default: begin
          ring_acquire();
          both_reset();
          ring_cycles(4);
          ring_frame(1'b1, 3'd1, threshold_main, 4'd0, 1'b0);
          ring_frame(1'b0, 3'd1, 16'($urandom), 4'd0, 1'b1);
          ring_busy = 0;
        end
      endcase
    end
    finish_traffic(10000);
    final_status();
  endtask

  // Full vector FIFOs: 256 vectors waiting, then 256 results waiting
  task automatic run_full();
    load_inputs("texture");
    read_value("tests/cases/texture/threshold.hex", threshold_main);
    read_expectations("tests/cases/texture/vout.hex", 0);
    pt_mode = 2;
    poll_gap = 30;
    configure(threshold_main);
    set_items(320);
    allow_items[WIN] = 0;
    allow_items[CUR] = 0;
    poll_on = 1;
    traffic_on = 1;
    clk_cycles(600);
    if (done_items[VIN] != 256)
      fail($sformatf("%0d vectors taken with no windows, expected 256", done_items[VIN]));
    vout_ready_low = 1;
    allow_items[WIN] = item_limit;
    allow_items[CUR] = item_limit;
    clk_cycles(270 * 32);
    if (vout_valid !== 1'b1)
      fail("no result waiting with vout_ready low");
    if (done_items[VIN] != item_limit || done_items[WIN] != item_limit)
      fail($sformatf("only %0d vectors and %0d windows taken while results wait", done_items[VIN], done_items[WIN]));
    vout_ready_percent = 50;
    vout_ready_low = 0;
    finish_traffic(10000);
    final_status();
  endtask

  // Power-up and dispatch
  initial begin : main
    real period_arg;
    int seed;
    errors = 0;
    first_error = "";
    concluded = 0;
    cycle = 0;
    watchdog_cycles = 60000;
    checking = 0;
    core_reset_hit = 0;
    since_release = 0;
    ring_checking = 0;
    ring_busy = 0;
    ring_reset_hit = 0;
    ring_since_release = 0;
    ring_beat = 0;
    ring_header = 8'h00;
    ring_high = 8'h00;
    ring_serve = 0;
    model_threshold = 16'h0000;
    ring_expect_valid = 0;
    ring_expect_data = 8'h00;
    ring_expect_kind = 0;
    status_address = 3'd0;
    status_high = 8'h00;
    status_time = 0;
    ring_frames_out = 0;
    ring_release_time = 0;
    status_reads = 0;
    poll_on = 0;
    poll_gap = 8;
    epoch_now = 0;
    results_main_only = 0;
    results_other_only = 0;
    total_vectors = 0;
    total_singular = 0;
    session_vectors = 0;
    session_singular = 0;
    threshold_main = 16'h0000;
    threshold_other = 16'h0000;
    other_valid = 0;
    entries = 64;
    rows_of[WIN] = WINDOW_ROWS;
    rows_of[CUR] = BLOCK_ROWS;
    rows_of[VIN] = 1;
    for (int s = 0; s < 3; s++) begin
      next_item[s] = 0;
      next_row[s] = 0;
      offer[s] = 0;
      ready_seen[s] = 0;
      done_items[s] = 0;
      allow_items[s] = 0;
      gap_percent[s] = 0;
    end
    traffic_on = 0;
    idle_data_held = 0;
    item_limit = 0;
    vout_ready_percent = 100;
    vout_ready_low = 0;
    vout_valid_seen = 0;
    vout_data_seen = 32'h0;
    out_count = 0;
    start_low = 0;
    measure_from = 0;
    measure_first_cycle = 0;
    measure_last_cycle = 0;
    pt_mode = 0;
    pt_index = 0;
    pt_valid_1 = 0;
    pt_valid_2 = 0;
    pt_data_1 = '0;
    pt_data_2 = '0;
    pt_data_known = 0;
    pt_beats_out = 0;
    epoch_time.delete();
    epoch_value.delete();
    history_time.delete();
    record_counters(0);
    add_epoch(16'h0000);

    $timeformat(-9, 1, " ns", 0);
    clk_period = 7.407;
    if ($value$plusargs("period_ns=%f", period_arg))
      clk_period = period_arg;
    ring_period = 37.037;
    ring_phase = 5.291;
    landing_ns = 20.0 * ring_period;
    status_window_ns = 20.0 * ring_period + 64.0 * clk_period;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    win_valid = 1'b0;
    win_data = '0;
    cur_valid = 1'b0;
    cur_data = '0;
    vin_valid = 1'b0;
    vin_data = '0;
    vout_ready = 1'b0;
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;

    load_picture();

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(ring_period / 2.0);
          ring_clk = 1'b0;
          #(ring_period / 2.0);
        end
      end
    join_none

    // Power-up reset twice. The first brings the synchronizers to a known
    // state, so that the second gives every internal reset net an edge even
    // from a random start. Outputs are judged from the second on.
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(5.0 * ring_period);
    ring_rst_n = 1'b1;
    core_reset(2);
    ring_cycles(4);
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    checking = 1;
    ring_checking = 1;
    #(5.0 * ring_period);
    ring_rst_n = 1'b1;
    core_reset(2);
    ring_cycles(4);

    case (test_name)
      "workload": run_workload();
      "quarter": run_quarter();
      "idle": run_idle();
      "special": run_special("special", 128, 20, 50);
      "special_thr": run_special("special_thr", 96, 10, 80);
      "buffer_ahead": run_buffer_ahead();
      "gaps": run_gaps();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "thr_change": run_thr_change();
      "resets": run_resets();
      "full": run_full();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("run %s: %0d results, %0d pass-through beats, %0d ring frames, %0d status reads",
             test_name, total_vectors, pt_beats_out, ring_frames_out, status_reads);
    if (other_valid)
      $display("run %s: %0d results told the threshold %04h and %0d the threshold %04h",
               test_name, results_main_only, threshold_main, results_other_only, threshold_other);
    conclude();
  end

endmodule
