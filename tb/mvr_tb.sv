// Self-checking top-level testbench of the refiner
`timescale 1ns/1ps

`ifndef MVR_CASES
`define MVR_CASES "tests/cases/"
`endif

module mvr_tb;

  localparam int WIN = 0;
  localparam int CUR = 1;
  localparam int VIN = 2;
  localparam int WINDOW_ROWS = 14;
  localparam int BLOCK_ROWS = 8;
  localparam int MAX_ERRORS = 40;
  localparam int SET_ENTRIES = 64;
  localparam int MAX_ENTRIES = 2 * SET_ENTRIES;

  // Capacities of the configuration that MVR_LEAN selects, stated here
  // rather than taken from the RTL's package, so that a wrong capacity in
  // the design fails a run
`ifdef MVR_LEAN
  localparam bit LEAN = 1'b1;
`else
  localparam bit LEAN = 1'b0;
`endif
  localparam int WINDOW_SLOTS = LEAN ? 16 : 64;
  localparam int BLOCK_SLOTS = LEAN ? 16 : 64;
  localparam int VECTOR_ENTRIES = LEAN ? 64 : 256;
  localparam int RESULT_ENTRIES = LEAN ? 64 : 256;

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

  // Case sets. A run takes one set, or two one after the other.
  int entries;
  int set_base;
  int set_count;
  logic [31:0] count_file [0:0];
  logic [31:0] threshold_file [0:0];
  logic [31:0] vin_mem [0:MAX_ENTRIES-1];
  logic [127:0] win_mem [0:MAX_ENTRIES*WINDOW_ROWS-1];
  logic [63:0] cur_mem [0:MAX_ENTRIES*BLOCK_ROWS-1];
  logic [127:0] picture_mem [0:SET_ENTRIES*WINDOW_ROWS-1];
  logic [31:0] expect_main [0:MAX_ENTRIES-1];
  logic [31:0] expect_other [0:MAX_ENTRIES-1];
  logic [15:0] threshold_main;
  logic [15:0] threshold_other;
  bit other_valid;
  // CONTROL.SINGULAR_EITHER under which each expectation holds
  bit either_main;
  bit either_other;

  // A run may choose the entries of the first items of every session
  int lead_entries [$];

  function automatic int entry_of(input int index);
    if (index < lead_entries.size())
      return lead_entries[index];
    return index % entries;
  endfunction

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

  logic [31:0] words [0:SET_ENTRIES-1];

  // Expectations of the set loaded last
  task automatic read_expectations(input string path, input bit other);
    for (int i = 0; i < SET_ENTRIES; i++)
      words[i] = 32'hDEAD_0BAD;
    $readmemh(path, words);
    if (words[set_count-1] === 32'hDEAD_0BAD) begin
      fail($sformatf("cannot read %s", path));
      conclude();
    end
    for (int i = 0; i < set_count; i++) begin
      if (other)
        expect_other[set_base + i] = words[i];
      else
        expect_main[set_base + i] = words[i];
    end
  endtask

  task automatic load_inputs(input string set, input bit append = 0);
    string folder;
    folder = {`MVR_CASES, set, "/"};
    set_base = append ? entries : 0;
    count_file[0] = 0;
    $readmemh({folder, "count.hex"}, count_file);
    set_count = int'(count_file[0]);
    entries = set_base + set_count;
    if (set_count < 1 || set_count > SET_ENTRIES) begin
      fail($sformatf("cannot read %scount.hex", folder));
      conclude();
    end
    vin_mem[entries-1] = 32'hDEAD_0BAD;
    win_mem[entries*WINDOW_ROWS-1] = {4{32'hDEAD_0BAD}};
    cur_mem[entries*BLOCK_ROWS-1] = {2{32'hDEAD_0BAD}};
    $readmemh({folder, "vin.hex"}, vin_mem, set_base);
    $readmemh({folder, "win.hex"}, win_mem, set_base * WINDOW_ROWS);
    $readmemh({folder, "cur.hex"}, cur_mem, set_base * BLOCK_ROWS);
    if (vin_mem[entries-1] === 32'hDEAD_0BAD || win_mem[entries*WINDOW_ROWS-1] === {4{32'hDEAD_0BAD}}
        || cur_mem[entries*BLOCK_ROWS-1] === {2{32'hDEAD_0BAD}}) begin
      fail($sformatf("cannot read the inputs in %s", folder));
      conclude();
    end
  endtask

  // The pass-through bus carries rows of the textured picture in every run
  task automatic load_picture();
    picture_mem[SET_ENTRIES*WINDOW_ROWS-1] = {4{32'hDEAD_0BAD}};
    $readmemh({`MVR_CASES, "texture/win.hex"}, picture_mem);
    if (picture_mem[SET_ENTRIES*WINDOW_ROWS-1] === {4{32'hDEAD_0BAD}}) begin
      fail({"cannot read ", `MVR_CASES, "texture/win.hex"});
      conclude();
    end
  endtask

  // Configuration epochs, one per setting that the ring registers took:
  // CONTROL bit 0 above THRESHOLD
  realtime epoch_time [$];
  logic [16:0] epoch_value [$];
  int epoch_now;
  realtime landing_ns;
  int results_main_only;
  int results_other_only;

  // THRESHOLD is taken at a block's start and SINGULAR_EITHER where its
  // result is assembled. With results taken as they come, a result leaves
  // within assembly_ns of its assembly, so a run that changes CONTROL alone
  // bounds the epoch from the result's own time. A CONTROL write reaches the
  // core within either_landing_ns.
  bit assembly_bound;
  realtime assembly_ns;
  realtime either_landing_ns;
  bit report_either;

  function automatic string setting_name(input logic [16:0] value);
    string name;
    name = $sformatf("threshold %04h", value[15:0]);
    if (value[16])
      name = {name, ", SINGULAR_EITHER"};
    return name;
  endfunction

  function automatic bit expectation_for(input logic [16:0] value, input int entry, output logic [31:0] word);
    word = 32'h0;
    if (value == {either_main, threshold_main}) begin
      word = expect_main[entry];
      return 1;
    end
    if (other_valid && value == {either_other, threshold_other}) begin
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
    entry = entry_of(index);
    low = 0;
    high = 0;
    matched = -1;
    candidates = "";
    if (assembly_bound && start_high - assembly_ns > start_low)
      start_low = start_high - assembly_ns;
    for (int e = 0; e < epoch_time.size(); e++) begin
      if (epoch_time[e] + (assembly_bound ? either_landing_ns : landing_ns) <= start_low)
        low = e;
      if (epoch_time[e] <= start_high)
        high = e;
    end
    if (low < epoch_now)
      low = epoch_now;
    for (int e = low; e <= high && matched < 0; e++) begin
      if (!expectation_for(epoch_value[e], entry, word))
        candidates = {candidates, $sformatf(" (none for %s)", setting_name(epoch_value[e]))};
      else if (word === got)
        matched = e;
      else
        candidates = {candidates, $sformatf(" %08h (%s)", word, setting_name(epoch_value[e]))};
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
      if (report_either)
        $display("%0t result %0d (entry %0d) is %08h, the result with SINGULAR_EITHER %0d",
                 $realtime, index, entry, got, got === expect_main[entry] ? either_main : either_other);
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

  // A run that knows the SINGULAR count exactly sets singular_expected
  int singular_expected;

  // With status_bound_ns set, a read must hold every vout transfer made that
  // long before the ring edge of its beat 1, and may read 0 only if that edge
  // comes within status_zero_ns of the release of ring_rst_n. The run must
  // have no core reset, so the counts are those of the whole run.
  realtime status_bound_ns;
  realtime status_zero_ns;
  realtime first_count_release;
  realtime first_count_latest;
  realtime status_missed_latest;

  task automatic check_status_bound(input logic [2:0] address, input logic [15:0] value, input realtime at);
    int first;
    int count;
    int oldest;
    int newest;
    int last_match;
    bit matched;
    first = 0;
    for (int i = 0; i < history_time.size(); i++) begin
      if (history_time[i] <= at - status_bound_ns)
        first = i;
    end
    if (value != 16'h0000 && first_count_release != ring_release_time) begin
      first_count_release = ring_release_time;
      if (at - ring_release_time > first_count_latest)
        first_count_latest = at - ring_release_time;
    end
    matched = (value == 16'h0000) && (at - ring_release_time <= status_zero_ns);
    oldest = -1;
    newest = -1;
    last_match = -1;
    for (int i = first; i < history_time.size() && history_time[i] <= at; i++) begin
      count = (address == 3'd2) ? history_vectors[i] : history_singular[i];
      if (value == count[15:0]) begin
        matched = 1;
        last_match = i;
      end
      if (oldest < 0)
        oldest = count;
      newest = count;
    end

    // Age of the oldest transfer that the read leaves out
    if (last_match >= 0 && last_match + 1 < history_time.size() && history_time[last_match + 1] <= at
        && at - history_time[last_match + 1] > status_missed_latest)
      status_missed_latest = at - history_time[last_match + 1];
    if (!matched)
      fail($sformatf("register %0d reads %0d %0.2f ring cycles after the ring reset, count %0d %0.0f ring cycles before the read and %0d at it",
                     address, value, (at - ring_release_time) / ring_period, oldest, status_bound_ns / ring_period, newest));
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
    if (address == 3'd3 && singular_expected >= 0) begin
      if (value != 16'(singular_expected))
        fail($sformatf("register 3 reads %0d, expected %0d", value, singular_expected));
      return;
    end
    if (status_bound_ns > 0) begin
      check_status_bound(address, value, at);
      return;
    end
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
    rows = SET_ENTRIES * WINDOW_ROWS;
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
    entry = entry_of(next_item[s]);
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
  logic model_either;
  bit ring_expect_valid;
  logic [7:0] ring_expect_data;
  int ring_expect_kind;
  logic [2:0] status_address;
  logic [7:0] status_high;
  realtime status_time;
  int ring_frames_out;

  task automatic add_epoch(input logic [16:0] value);
    epoch_time.push_back($realtime);
    epoch_value.push_back(value);
  endtask

  // The core keeps its landed configuration through a ring reset. A run with
  // long ring resets sets reset_epoch_at_release, so that the reset values
  // are due only from the release and never while the reset lasts.
  bit reset_epoch_at_release;
  int reset_epoch;

  always @(negedge ring_rst_n) begin
    ring_reset_hit = 1;
    model_threshold = 16'h0000;
    model_either = 1'b0;
    add_epoch(17'h00000);
    reset_epoch = epoch_time.size() - 1;
    if (reset_epoch_at_release)
      epoch_time[reset_epoch] = 1.0e12;
  end

  always @(posedge ring_rst_n) begin
    ring_release_time = $realtime;
    if (reset_epoch_at_release)
      epoch_time[reset_epoch] = $realtime;
  end

  task automatic serve_read(input int beat);
    logic [15:0] value;
    logic [2:0] address;
    address = ring_header[6:4];
    case (address)
      3'd0: value = 16'h4D56;
      3'd1: value = model_threshold;
      3'd2, 3'd3: value = 16'h0000;
      3'd4: value = 16'h0104;
      3'd5: value = {15'd0, model_either};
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
            add_epoch({model_either, model_threshold});
            landing_write_due();
          end
          if (ring_serve && ring_header[7] && ring_header[6:4] == 3'd5) begin
            model_either = ring_in_data[0];
            add_epoch({model_either, model_threshold});
            landing_write_due();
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

  // Landing of the configuration in the core, against the bounds of the
  // interface: the first transfer after a release of rst_n within
  // core_landing_ns of it, the first after a release of ring_rst_n alone
  // within ring_landing_ns, and a write made after the core's wait within
  // write_landing_ns of the ring edge of its beat 2. A run sets
  // landing_checks to time them.
  bit landing_checks;
  realtime clk_period_run;
  realtime ring_period_run;
  realtime clk_edge_last;
  realtime ring_edge_last;
  realtime core_release_time;
  realtime core_landing_ns;
  realtime ring_landing_ns;
  realtime write_landing_ns;
  bit core_landing_due;
  bit ring_landing_due;
  int core_landing_epoch;
  int write_pending [$];
  int core_landings;
  int ring_landings;
  int write_landings;
  realtime core_landing_latest;
  realtime ring_landing_latest;
  realtime write_landing_latest;

  // The simulator rounds each half period to the time precision, so that
  // the ring clock runs at 37.038 ns. The bounds take the periods as run.
  always @(posedge clk) begin
    if (clk_edge_last >= 0)
      clk_period_run = $realtime - clk_edge_last;
    clk_edge_last = $realtime;
  end

  always @(posedge ring_clk) begin
    if (ring_edge_last >= 0)
      ring_period_run = $realtime - ring_edge_last;
    ring_edge_last = $realtime;
  end

  always @(posedge rst_n) begin
    core_release_time = $realtime;
    if (landing_checks && ring_rst_n === 1'b1) begin
      core_landing_due = 1;
      core_landing_epoch = epoch_time.size() - 1;
    end
  end

  // A write in a core reset or its wait goes with the first configuration
  // after the release, and one cut off by a ring reset never lands
  always @(negedge rst_n) begin
    core_landing_due = 0;
    write_pending.delete();
  end

  always @(negedge ring_rst_n) begin
    ring_landing_due = 0;
    write_pending.delete();
  end

  always @(posedge ring_rst_n) begin
    if (landing_checks && rst_n === 1'b1)
      ring_landing_due = 1;
  end

  // Called at the ring edge of a write's beat 2, once its epoch is added
  task automatic landing_write_due();
    if (landing_checks && rst_n === 1'b1 && $realtime - core_release_time >= 34.0 * clk_period)
      write_pending.push_back(epoch_time.size() - 1);
  endtask

  // The latest epoch from first on, and no later than at, whose setting the
  // core holds, or -1
  function automatic int landed_epoch(input logic [16:0] value, input int first, input realtime at);
    for (int e = epoch_time.size() - 1; e >= first; e--) begin
      if (epoch_time[e] <= at && epoch_value[e] == value)
        return e;
    end
    return -1;
  endfunction

`ifdef MVR_CORE_PROBE
  // The bench reads the registers unit through the hierarchy, which only the
  // RTL keeps, so the RTL builds alone define MVR_CORE_PROBE. The core
  // captures a transfer at the clk edge where its acknowledge rises after
  // its wait.
  logic probe_acknowledge;
  logic probe_settled;

  always @(negedge clk) begin : landing_monitor
    realtime edge_time;
    logic [16:0] landed;
    bit captured;
    int kept [$];
    edge_time = $realtime - clk_period / 2.0;
    landed = {dut.u_registers.cfg_singular_either, dut.u_registers.cfg_threshold};
    captured = (rst_n === 1'b1) && (probe_settled === 1'b1) && (probe_acknowledge === 1'b0)
               && (dut.u_registers.config_acknowledge === 1'b1);
    probe_acknowledge = dut.u_registers.config_acknowledge;
    probe_settled = dut.u_registers.core_settled;

    // First transfer after rst_n
    if (core_landing_due && (captured || edge_time - core_release_time > core_landing_ns)) begin
      core_landing_due = 0;
      core_landings++;
      if (!captured)
        fail($sformatf("no configuration landed in the core within %0.1f ns of the release of rst_n", core_landing_ns));
      else if (edge_time - core_release_time > core_landing_ns)
        fail($sformatf("the first configuration landed %0.1f ns after the release of rst_n, over %0.1f ns",
                       edge_time - core_release_time, core_landing_ns));
      else if (landed_epoch(landed, core_landing_epoch, edge_time) < 0)
        fail($sformatf("the first configuration after rst_n is %s, expected %s",
                       setting_name(landed), setting_name(epoch_value[core_landing_epoch])));
      if (captured && edge_time - core_release_time > core_landing_latest)
        core_landing_latest = edge_time - core_release_time;
    end

    // First transfer after ring_rst_n
    if (ring_landing_due && (captured || edge_time - ring_release_time > ring_landing_ns)) begin
      ring_landing_due = 0;
      ring_landings++;
      if (!captured)
        fail($sformatf("no configuration landed in the core within %0.1f ns of the release of ring_rst_n", ring_landing_ns));
      else if (edge_time - ring_release_time > ring_landing_ns)
        fail($sformatf("the first configuration landed %0.1f ns after the release of ring_rst_n, over %0.1f ns",
                       edge_time - ring_release_time, ring_landing_ns));
      else if (landed_epoch(landed, reset_epoch, edge_time) < 0)
        fail($sformatf("the first configuration after ring_rst_n is %s, expected %s",
                       setting_name(landed), setting_name(epoch_value[reset_epoch])));
      if (captured && edge_time - ring_release_time > ring_landing_latest)
        ring_landing_latest = edge_time - ring_release_time;
    end

    // Writes
    kept.delete();
    foreach (write_pending[i]) begin
      if (landed_epoch(landed, write_pending[i], edge_time) >= 0) begin
        write_landings++;
        if (edge_time - epoch_time[write_pending[i]] > write_landing_latest)
          write_landing_latest = edge_time - epoch_time[write_pending[i]];
      end else if (edge_time - epoch_time[write_pending[i]] > write_landing_ns) begin
        write_landings++;
        fail($sformatf("%s, written %0.1f ns before, has not landed in the core (%s there), over %0.1f ns",
                       setting_name(epoch_value[write_pending[i]]), edge_time - epoch_time[write_pending[i]],
                       setting_name(landed), write_landing_ns));
      end else begin
        kept.push_back(write_pending[i]);
      end
    end
    write_pending = kept;
  end
`endif

  // Figures of a run with landing checks. A build without the probe cannot
  // time the landings, so such a run fails.
  task automatic landing_summary();
`ifndef MVR_CORE_PROBE
    fail("the landing checks need the probe of the registers unit, which this build leaves out (MVR_CORE_PROBE)");
`endif
    if (core_landings + ring_landings + write_landings == 0)
      fail("no landing of the configuration was timed");
    if (core_landings > 0)
      $display("run %s: %0d landings after rst_n, the latest %0.1f ns after the release (bound %0.1f ns)",
               test_name, core_landings, core_landing_latest, core_landing_ns);
    if (ring_landings > 0)
      $display("run %s: %0d landings after ring_rst_n, the latest %0.1f ns after the release (bound %0.1f ns)",
               test_name, ring_landings, ring_landing_latest, ring_landing_ns);
    if (write_landings > 0)
      $display("run %s: %0d writes landed, the latest %0.1f ns after its beat 2 (bound %0.1f ns)",
               test_name, write_landings, write_landing_latest, write_landing_ns);
  endtask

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
    read_value({`MVR_CASES, "texture/threshold.hex"}, threshold_main);
    read_expectations({`MVR_CASES, "texture/vout.hex"}, 0);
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
    read_value({`MVR_CASES, "still/threshold.hex"}, threshold_main);
    read_expectations({`MVR_CASES, "still/vout.hex"}, 0);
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
    read_value({`MVR_CASES, "texture/threshold.hex"}, threshold_main);
    read_expectations({`MVR_CASES, "texture/vout.hex"}, 0);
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

  task automatic run_special(input string set, input int items, input int gaps, input int ready,
                             input string second_set = "");
    logic [15:0] second_threshold;
    load_inputs(set);
    read_value({`MVR_CASES, set, "/threshold.hex"}, threshold_main);
    read_expectations({`MVR_CASES, set, "/vout.hex"}, 0);
    if (second_set != "") begin
      load_inputs(second_set, 1);
      read_value({`MVR_CASES, second_set, "/threshold.hex"}, second_threshold);
      if (second_threshold != threshold_main)
        fail($sformatf("sets %s and %s have different thresholds", set, second_set));
      read_expectations({`MVR_CASES, second_set, "/vout.hex"}, 0);
    end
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
    read_value({`MVR_CASES, "texture/threshold.hex"}, threshold_main);
    read_expectations({`MVR_CASES, "texture/vout.hex"}, 0);
    pt_mode = 2;
    configure(threshold_main);
    set_items(3 * WINDOW_SLOTS);
    allow_items[VIN] = 0;
    traffic_on = 1;
    start = cycle;
    while (done_items[WIN] < WINDOW_SLOTS || done_items[CUR] < BLOCK_SLOTS) begin
      @(negedge clk);
      if (cycle - start > 3000) begin
        fail($sformatf("the block took %0d windows and %0d blocks, not %0d and %0d", done_items[WIN], done_items[CUR],
                       WINDOW_SLOTS, BLOCK_SLOTS));
        conclude();
      end
    end
    clk_cycles(300);
    if (done_items[WIN] != WINDOW_SLOTS || done_items[CUR] != BLOCK_SLOTS || out_count != 0)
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
    read_value({`MVR_CASES, "texture/threshold.hex"}, threshold_main);
    read_expectations({`MVR_CASES, "texture/vout.hex"}, 0);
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
    read_value({`MVR_CASES, "thr_change/alt_threshold.hex"}, threshold_main);
    read_expectations({`MVR_CASES, "thr_change/vout_alt.hex"}, 0);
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

  // Ring reset alone at each offset of a configuration transfer. Most blocks
  // of the set are singular at the written threshold and none but one at the
  // reset value 0, so the results tell which threshold each block used.
  task automatic run_ring_reset();
    load_inputs("thr_change");
    read_value({`MVR_CASES, "thr_change/alt_threshold.hex"}, threshold_main);
    read_expectations({`MVR_CASES, "thr_change/vout_alt.hex"}, 0);
    threshold_other = 16'h0000;
    read_expectations({`MVR_CASES, "thr_change/vout_zero.hex"}, 1);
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

    // Read-only and unused registers ignore writes. CONTROL keeps bit 0
    // clear, because this set has no results for the bit set.
    ring_write(3'd0, 16'h1234, 4'd0);
    ring_read(3'd0, 4'd0);
    for (int address = 4; address < 8; address++) begin
      ring_write(3'(address), address == 5 ? 16'hFFFE : 16'hFFFF, 4'd0);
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
    read_value({`MVR_CASES, "thr_change/threshold.hex"}, threshold_main);
    read_expectations({`MVR_CASES, "thr_change/vout.hex"}, 0);
    read_value({`MVR_CASES, "thr_change/alt_threshold.hex"}, threshold_other);
    read_expectations({`MVR_CASES, "thr_change/vout_alt.hex"}, 1);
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
    read_value({`MVR_CASES, "texture/threshold.hex"}, threshold_main);
    read_expectations({`MVR_CASES, "texture/vout.hex"}, 0);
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

  // Full vector FIFOs: every vector place taken, then every result place
  task automatic run_full();
    load_inputs("texture");
    read_value({`MVR_CASES, "texture/threshold.hex"}, threshold_main);
    read_expectations({`MVR_CASES, "texture/vout.hex"}, 0);
    pt_mode = 2;
    poll_gap = 30;
    configure(threshold_main);
    set_items(VECTOR_ENTRIES + WINDOW_SLOTS);
    allow_items[WIN] = 0;
    allow_items[CUR] = 0;
    poll_on = 1;
    traffic_on = 1;
    clk_cycles(600);
    if (done_items[VIN] != VECTOR_ENTRIES)
      fail($sformatf("%0d vectors taken with no windows, expected %0d", done_items[VIN], VECTOR_ENTRIES));
    vout_ready_low = 1;
    allow_items[WIN] = item_limit;
    allow_items[CUR] = item_limit;
    clk_cycles((RESULT_ENTRIES + 14) * 32);
    if (vout_valid !== 1'b1)
      fail("no result waiting with vout_ready low");
    if (done_items[VIN] != item_limit || done_items[WIN] != item_limit)
      fail($sformatf("only %0d vectors and %0d windows taken while results wait", done_items[VIN], done_items[WIN]));
    vout_ready_percent = 50;
    vout_ready_low = 0;
    finish_traffic(10000);
    final_status();
  endtask

  // Every buffer filled behind vout_ready held low. The room check lets one
  // block start for each vout_fifo entry and one for the output register, so
  // each input stream takes those blocks and its own buffer's worth besides,
  // and a window or block that would need a slot is not begun.
  task automatic fill_behind_vout(input string when);
    int blocks;
    blocks = RESULT_ENTRIES + 1;
    vout_ready_low = 1;
    clk_cycles((blocks + 20) * 32);
    if (vout_valid !== 1'b1 || out_count != 0)
      fail($sformatf("%s: vout_valid %b and %0d results taken with vout_ready low", when, vout_valid, out_count));
    if (done_items[VIN] != blocks + VECTOR_ENTRIES || done_items[WIN] != blocks + WINDOW_SLOTS
        || done_items[CUR] != blocks + BLOCK_SLOTS)
      fail($sformatf("%s: %0d vectors, %0d windows and %0d blocks taken behind vout_ready, expected %0d, %0d and %0d",
                     when, done_items[VIN], done_items[WIN], done_items[CUR], blocks + VECTOR_ENTRIES,
                     blocks + WINDOW_SLOTS, blocks + BLOCK_SLOTS));
    if (next_row[WIN] != 0 || next_row[CUR] != 0)
      fail($sformatf("%s: window row %0d and block row %0d taken with every slot held", when, next_row[WIN], next_row[CUR]));
  endtask

  // Room for results at its limit, then a core reset with every buffer
  // full. The room must be whole again after the reset.
  task automatic run_room();
    int items;
    load_inputs("texture");
    read_value({`MVR_CASES, "texture/threshold.hex"}, threshold_main);
    read_expectations({`MVR_CASES, "texture/vout.hex"}, 0);
    pt_mode = 2;
    poll_gap = 30;
    configure(threshold_main);
    items = RESULT_ENTRIES + 1 + VECTOR_ENTRIES + 8;
    set_items(items);
    poll_on = 1;
    traffic_on = 1;
    fill_behind_vout("before the reset");
    core_reset(4, items);
    fill_behind_vout("after the reset");
    vout_ready_percent = 70;
    vout_ready_low = 0;
    finish_traffic(items * 40);
    final_status();
  endtask

  // Release 1.4: REVISION and CONTROL. The either set gives each block's
  // result with SINGULAR_EITHER clear (main) and set (other).
  task automatic load_either();
    load_inputs("either");
    read_value({`MVR_CASES, "either/threshold.hex"}, threshold_main);
    read_expectations({`MVR_CASES, "either/vout.hex"}, 0);
    threshold_other = threshold_main;
    either_other = 1'b1;
    read_expectations({`MVR_CASES, "either/vout_either.hex"}, 1);
    other_valid = 1;
  endtask

  task automatic control_write(input bit value);
    ring_write(3'd5, {15'($urandom), value}, 4'd0);
    ring_read(3'd5, 4'd0);
  endtask

  function automatic int singular_words(input bit either, input int first, input int count);
    int total;
    total = 0;
    for (int i = first; i < first + count; i++)
      total += either ? expect_other[entry_of(i)][31] : expect_main[entry_of(i)][31];
    return total;
  endfunction

  // SINGULAR read once the counters have settled, against a count from the expectations
  task automatic singular_check(input int expected);
    bit polling;
    polling = poll_on;
    poll_on = 0;
    ring_cycles(int'(status_window_ns / ring_period) + 4);
    singular_expected = expected;
    ring_read(3'd3, 4'd0);
    ring_cycles(3);
    singular_expected = -1;
    poll_on = polling;
  endtask

  task automatic allow(input int count);
    for (int s = 0; s < 3; s++)
      allow_items[s] = count;
  endtask

  // Register reads and writes, with no traffic
  task automatic run_registers();
    logic [15:0] control_values [7];
    logic [15:0] unused_values [3];
    control_values = '{16'h0001, 16'h0000, 16'hFFFF, 16'hFFFE, 16'h8001, 16'h0002, 16'h0001};
    unused_values = '{16'hFFFF, 16'h0001, 16'h5A5A};
    load_either();
    configure(threshold_main);
    set_items(0);

    // REVISION is read only
    ring_read(3'd4, 4'd0);
    ring_write(3'd4, 16'hFFFF, 4'd0);
    ring_read(3'd4, 4'd0);
    ring_write(3'd4, 16'h0000, 4'd0);
    ring_read(3'd4, 4'd0);

    // CONTROL keeps bit 0 alone
    ring_read(3'd5, 4'd0);
    foreach (control_values[i]) begin
      ring_write(3'd5, control_values[i], 4'd0);
      ring_read(3'd5, 4'd0);
    end

    // Registers 6 and 7 read 0, and writes elsewhere leave CONTROL alone
    for (int address = 6; address < 8; address++) begin
      foreach (unused_values[i]) begin
        ring_write(3'(address), unused_values[i], 4'd0);
        ring_read(3'(address), 4'd0);
        ring_read(3'd5, 4'd0);
      end
    end
    ring_write(3'd5, 16'h0001, 4'd0);
    for (int address = 0; address < 8; address++) begin
      if (address != 5 && address != 1)
        ring_write(3'(address), 16'h0000, 4'd0);
    end
    ring_write(3'd1, threshold_main, 4'd0);
    for (int address = 0; address < 8; address++)
      ring_read(3'(address), 4'd0);

    // A write for another node leaves CONTROL alone
    ring_write(3'd5, 16'h0000, 4'd3);
    ring_read(3'd5, 4'd0);

    // Ring reset with the bit set
    ring_acquire();
    @(negedge ring_clk);
    #(ring_period / 4.0);
    ring_reset();
    ring_cycles(4);
    ring_busy = 0;
    for (int address = 0; address < 8; address++)
      ring_read(3'(address), 4'd0);
    final_status();
  endtask

  // Both values of the bit, each on the whole set, with SINGULAR counted exactly
  task automatic run_either();
    load_either();
    pt_mode = 2;
    poll_gap = 16;
    configure(threshold_main);
    control_write(1'b0);
    set_items(2 * SET_ENTRIES);
    allow(SET_ENTRIES);
    stream_gaps(10);
    vout_ready_percent = 80;
    poll_on = 1;
    traffic_on = 1;
    wait_results(SET_ENTRIES, 6000, "with SINGULAR_EITHER clear");
    singular_check(singular_words(0, 0, SET_ENTRIES));

    control_write(1'b1);
    ring_cycles(20);
    allow(2 * SET_ENTRIES);
    finish_traffic(10000);
    singular_check(singular_words(0, 0, SET_ENTRIES) + singular_words(1, SET_ENTRIES, SET_ENTRIES));
    final_status();
    if (results_main_only != results_other_only || results_main_only == 0)
      fail($sformatf("%0d results with the bit clear and %0d with it set, expected as many of each",
                     results_main_only, results_other_only));
  endtask

  // The bit changed between blocks, one block in the core at a time
  task automatic run_either_change();
    bit value;
    int singular;
    load_either();
    pt_mode = 2;
    poll_gap = 24;
    configure(threshold_main);
    set_items(2 * SET_ENTRIES);
    allow(0);
    poll_on = 1;
    traffic_on = 1;
    singular = 0;
    for (int i = 0; i < item_limit; i++) begin
      value = (i / SET_ENTRIES) ^ (i % 2);
      control_write(value);
      ring_cycles(20);
      allow(i + 1);
      wait_results(i + 1, 2000, $sformatf("block %0d", i));
      singular += value ? expect_other[entry_of(i)][31] : expect_main[entry_of(i)][31];
    end
    finish_traffic(2000);
    singular_check(singular);
    final_status();
  endtask

  // The bit changed while blocks are in flight, at full load. Each result
  // must be one of its block's two results in every field. A change meets
  // the assembly of a block in about one write of 60, so the run is long.
  task automatic run_either_flight();
    load_either();
    pt_mode = 2;
    poll_gap = 16;
    configure(threshold_main);
    set_items(24 * SET_ENTRIES);
    watchdog_cycles = 40 * item_limit;
    assembly_bound = 1;
    report_either = 1;
    poll_on = 1;
    traffic_on = 1;
    wait_results(8, 2000, "before the first change");
    for (int i = 0; out_count < item_limit - 24; i++) begin
      control_write(i % 2 == 0);
      ring_cycles($urandom % 12);
    end
    control_write(1'b1);
    finish_traffic(10000);
    final_status();
    if (results_main_only == 0 || results_other_only == 0)
      fail($sformatf("%0d results with the bit clear and %0d with it set", results_main_only, results_other_only));
  endtask

  // Core resets and a ring reset with the bit set
  task automatic run_either_resets();
    int count;
    load_either();
    pt_mode = 2;
    poll_gap = 16;
    configure(threshold_main);
    control_write(1'b1);
    ring_cycles(20);
    set_items(6 * SET_ENTRIES);
    allow(4 * SET_ENTRIES);
    stream_gaps(10);
    vout_ready_percent = 90;
    poll_on = 1;
    traffic_on = 1;

    // Core resets at each cycle of the frame, counted from a result; the
    // results after each must follow the bit again
    wait_results(10, 3000, "before the first core reset");
    for (int offset = 0; offset < 32; offset += 3) begin
      count = out_count;
      while (out_count == count)
        @(negedge clk);
      clk_cycles(offset);
      core_reset(4);
      wait_results(6, 3000, $sformatf("after the core reset at frame cycle %0d", offset));
    end

    // Core resets at each offset of a transfer that changes the bit
    for (int offset = 0; offset < 24; offset++) begin
      control_write(offset % 2 == 0);
      clk_cycles(offset);
      core_reset(4);
      wait_results(4, 3000, $sformatf("after the core reset at offset %0d", offset));
    end
    control_write(1'b1);
    ring_cycles(20);
    core_reset(4, 3 * SET_ENTRIES);
    allow(2 * SET_ENTRIES);
    wait_results(2 * SET_ENTRIES, 12000, "before the ring reset");
    clk_cycles(200);

    // Ring reset with the bit set and no block in flight. CONTROL reads 0,
    // and once THRESHOLD is written again the results follow the bit clear.
    poll_on = 0;
    ring_acquire();
    @(negedge ring_clk);
    #(ring_period / 4.0);
    ring_reset();
    ring_cycles(4);
    ring_busy = 0;
    ring_read(3'd5, 4'd0);
    configure(threshold_main);
    ring_read(3'd5, 4'd0);
    allow(item_limit);
    poll_on = 1;
    finish_traffic(10000);
    final_status();
    if (results_main_only == 0 || results_other_only == 0)
      fail($sformatf("%0d results with the bit clear and %0d with it set", results_main_only, results_other_only));
  endtask

  // A moment within the first half of a clk period after its falling edge,
  // clear of both edges
  task automatic clk_phase();
    @(negedge clk);
    #(clk_period * (0.05 + 0.4 * real'($urandom % 1000) / 1000.0));
  endtask

  // Start-up with both resets low. The ring is released first, THRESHOLD and
  // CONTROL = 1 are written 4 to 20 ring cycles later, and rst_n is released
  // 20 to 60 ring cycles after the writes with blocks already offered. Every
  // block must use the written values, the first of each start-up included,
  // and the first configuration must land with them within 7 ring_clk
  // cycles plus 37 clk cycles of the release. The first two blocks are one
  // whose first pass is singular only under the written threshold and one
  // whose second pass alone is singular, in either order.
  task automatic run_startup();
    int sensitive;
    int second_alone;
    load_either();
    pt_mode = 2;
    landing_checks = 1;
    for (int round = 0; round < 8; round++) begin
      // Entries 42 to 47 of the either set have a first-pass determinant in
      // 1..8919 and entries 0 to 39 a second pass alone singular
      sensitive = 42 + $urandom % 6;
      second_alone = $urandom % 40;
      if (!expect_other[sensitive][31] || expect_main[second_alone] == expect_other[second_alone]) begin
        fail($sformatf("entries %0d and %0d of the either set are not the blocks this run needs", sensitive, second_alone));
        conclude();
      end
      lead_entries.delete();
      lead_entries.push_back(round % 2 == 0 ? sensitive : second_alone);
      lead_entries.push_back(round % 2 == 0 ? second_alone : sensitive);

      ring_acquire();
      clk_phase();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      set_items(4 + $urandom % 5);
      traffic_on = 1;
      #((4.0 + $urandom % 5 + real'($urandom % 1000) / 1000.0) * ring_period);
      ring_rst_n = 1'b1;
      ring_cycles(3 + $urandom % 17);
      ring_frame(1'b1, 3'd1, threshold_main, 4'd0, 1'b1);
      ring_frame(1'b1, 3'd5, {15'($urandom), 1'b1}, 4'd0, 1'b1);
      ring_busy = 0;
      epoch_now = epoch_time.size() - 1;
      ring_cycles(20 + $urandom % 41);
      clk_phase();
      rst_n = 1'b1;
      wait_results(item_limit, 3000, $sformatf("start-up %0d", round));
    end
    lead_entries.delete();
    final_status();
    landing_summary();
  endtask

  // THRESHOLD and CONTROL written during a core reset in operation. Each
  // round lands one setting and runs blocks with it, asserts rst_n, writes
  // the other setting 20 to 40 ring cycles later and releases rst_n 20 to 40
  // ring cycles after the writes with blocks offered. Every block after the
  // release must use the new setting, which must land within 7 ring_clk
  // cycles plus 37 clk cycles of the release, and each write of the old
  // setting must land within 7 ring_clk cycles plus 3 clk cycles of its
  // beat 2. THRESHOLD changes on the threshold-change set and CONTROL on the
  // either set, in alternate rounds, and the first two blocks after each
  // release are ones whose results differ between the two settings.
  task automatic run_reset_write();
    logic [16:0] old_setting;
    logic [16:0] new_setting;
    int differing [$];
    pt_mode = 2;
    vout_ready_percent = 90;
    landing_checks = 1;
    for (int round = 0; round < 8; round++) begin
      if (round % 2 == 0) begin
        load_inputs("thr_change");
        read_value({`MVR_CASES, "thr_change/threshold.hex"}, threshold_main);
        read_expectations({`MVR_CASES, "thr_change/vout.hex"}, 0);
        read_value({`MVR_CASES, "thr_change/alt_threshold.hex"}, threshold_other);
        read_expectations({`MVR_CASES, "thr_change/vout_alt.hex"}, 1);
        either_other = 1'b0;
        other_valid = 1;
      end else begin
        load_either();
      end
      old_setting = {either_main, threshold_main};
      new_setting = {either_other, threshold_other};
      if ((round / 2) % 2 == 1) begin
        old_setting = new_setting;
        new_setting = {either_main, threshold_main};
      end
      differing.delete();
      for (int e = 0; e < entries; e++) begin
        if (expect_main[e] != expect_other[e])
          differing.push_back(e);
      end
      lead_entries.delete();
      repeat (2)
        lead_entries.push_back(differing[$urandom % differing.size()]);

      // Old setting landed, blocks running with it
      ring_write(3'd1, old_setting[15:0], 4'd0);
      ring_write(3'd5, {15'($urandom), old_setting[16]}, 4'd0);
      ring_cycles(20);
      epoch_now = epoch_time.size() - 1;
      set_items(SET_ENTRIES);
      traffic_on = 1;
      wait_results(out_count + 2 + $urandom % 6, 4000, $sformatf("before core reset %0d", round));

      // New setting written in the core reset
      clk_phase();
      rst_n = 1'b0;
      set_items(4 + $urandom % 5);
      ring_cycles(20 + $urandom % 21);
      ring_acquire();
      ring_frame(1'b1, 3'd1, new_setting[15:0], 4'd0, 1'b1);
      ring_frame(1'b1, 3'd5, {15'($urandom), new_setting[16]}, 4'd0, 1'b1);
      ring_busy = 0;
      epoch_now = epoch_time.size() - 1;
      ring_cycles(20 + $urandom % 21);
      clk_phase();
      rst_n = 1'b1;
      wait_results(item_limit, 3000, $sformatf("after core reset %0d", round));
    end
    lead_entries.delete();
    final_status();
    landing_summary();
  endtask

  // Ring resets of 40 to 124 ring cycles at random moments, with results
  // flowing at full rate, most of them singular. From the first, second or
  // third ring cycle at which the node serves again, in turn, VECTORS and
  // SINGULAR are read back to back. Every read must hold each vout transfer
  // made 9 ring cycles or more before the ring edge of its beat 1, and may
  // read 0 only if that edge comes within 11 ring cycles of the release. The
  // reset values must land in the core within 6 ring cycles plus 3 clk
  // cycles of the release. THRESHOLD is written again after the reads, and
  // must land within 7 ring cycles plus 3 clk cycles.
  task automatic run_status_reset();
    load_inputs("thr_change");
    read_value({`MVR_CASES, "thr_change/alt_threshold.hex"}, threshold_main);
    read_expectations({`MVR_CASES, "thr_change/vout_alt.hex"}, 0);
    threshold_other = 16'h0000;
    read_expectations({`MVR_CASES, "thr_change/vout_zero.hex"}, 1);
    other_valid = 1;
    pt_mode = 2;
    status_bound_ns = 9.0 * ring_period_run;
    status_zero_ns = 11.0 * ring_period_run;
    reset_epoch_at_release = 1;
    landing_checks = 1;
    configure(threshold_main);
    set_items(600);
    traffic_on = 1;
    wait_results(8, 2000, "before the first ring reset");
    for (int round = 0; round < 6; round++) begin
      ring_acquire();
      #(ring_period * real'($urandom % 1000) / 1000.0);
      ring_rst_n = 1'b0;
      #((40 + $urandom % 85) * ring_period);
      @(negedge ring_clk);
      #(ring_period / 4.0);
      ring_rst_n = 1'b1;

      // The node's reset synchronizer lets go at the second edge, so the
      // first header is driven after it. The start moves by a cycle from
      // round to round, so that beat 1 of some read falls on each ring edge
      // after the release.
      @(posedge ring_clk);
      @(posedge ring_clk);
      repeat (round % 3) @(posedge ring_clk);
      for (int frame = 0; frame < 24; frame++)
        ring_frame(1'b0, frame % 2 == 0 ? 3'd2 : 3'd3, 16'($urandom), 4'd0, frame == 23);
      ring_frame(1'b1, 3'd1, threshold_main, 4'd0, 1'b1);
      ring_busy = 0;
      ring_cycles(20 + $urandom % 40);
    end
    item_limit = (next_item[WIN] > next_item[CUR] ? next_item[WIN] : next_item[CUR]) + 16;
    allow(item_limit);
    finish_traffic(10000);
    final_status();
    $display("run %s: a count read first at most %0.2f ring cycles after a ring reset, a transfer left out at most %0.2f ring cycles old",
             test_name, first_count_latest / ring_period, status_missed_latest / ring_period);
    landing_summary();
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
    model_either = 1'b0;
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
    either_main = 1'b0;
    either_other = 1'b0;
    assembly_bound = 0;
    report_either = 0;
    singular_expected = -1;
    status_bound_ns = 0;
    status_zero_ns = 0;
    landing_checks = 0;
    clk_period_run = 0;
    ring_period_run = 0;
    clk_edge_last = -1;
    ring_edge_last = -1;
    core_release_time = 0;
    core_landing_due = 0;
    ring_landing_due = 0;
    core_landing_epoch = 0;
    write_pending.delete();
    core_landings = 0;
    ring_landings = 0;
    write_landings = 0;
    core_landing_latest = 0;
    ring_landing_latest = 0;
    write_landing_latest = 0;
    reset_epoch_at_release = 0;
    reset_epoch = 0;
    first_count_release = -1;
    first_count_latest = 0;
    status_missed_latest = 0;
    entries = SET_ENTRIES;
    set_base = 0;
    set_count = SET_ENTRIES;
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
    add_epoch(17'h00000);

    $timeformat(-9, 1, " ns", 0);
    clk_period = 7.407;
    if ($value$plusargs("period_ns=%f", period_arg))
      clk_period = period_arg;
    ring_period = 37.037;
    ring_phase = 5.291;
    landing_ns = 20.0 * ring_period;
    assembly_ns = 16.0 * clk_period;
    either_landing_ns = 12.0 * ring_period;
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
    core_landing_ns = 7.0 * ring_period_run + 37.0 * clk_period_run;
    ring_landing_ns = 6.0 * ring_period_run + 3.0 * clk_period_run;
    write_landing_ns = 7.0 * ring_period_run + 3.0 * clk_period_run;

    case (test_name)
      "workload": run_workload();
      "quarter": run_quarter();
      "idle": run_idle();
      "special": run_special("special", 128, 20, 50, "precision");
      "special_thr": run_special("special_thr", 128, 10, 80, "fallback");
      "buffer_ahead": run_buffer_ahead();
      "gaps": run_gaps();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "thr_change": run_thr_change();
      "resets": run_resets();
      "full": run_full();
      "room": run_room();
      "registers": run_registers();
      "either": run_either();
      "either_change": run_either_change();
      "either_flight": run_either_flight();
      "either_resets": run_either_resets();
      "startup": run_startup();
      "reset_write": run_reset_write();
      "status_reset": run_status_reset();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("run %s: %0d results (%0d singular), %0d pass-through beats, %0d ring frames, %0d status reads",
             test_name, total_vectors, total_singular, pt_beats_out, ring_frames_out, status_reads);
    if (other_valid)
      $display("run %s: %0d results told the %s and %0d the %s", test_name,
               results_main_only, setting_name({either_main, threshold_main}),
               results_other_only, setting_name({either_other, threshold_other}));
    conclude();
  end

endmodule
