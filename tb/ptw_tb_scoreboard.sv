// Span scoreboard against the reference model
module ptw_tb_scoreboard (
  input logic clk,
  input logic rst_n,
  input logic desc_valid,
  input logic desc_ready,
  input logic [255:0] desc_data,
  input logic span_valid,
  input logic span_ready,
  input logic [127:0] span_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import ptw_ref_model::*;
  import ptw_tb_report::*;

  typedef struct {
    descriptor_t descriptor;
    int serial;
    int min_epoch;
    int i1;
    int i2;
    int i3;
    longint offset;
  } expect_t;

  // A span cut at 2 MB that the test expects to leave as 4 KB pieces
  typedef struct {
    logic [1:0] stream;
    logic [47:0] first;
    logic [47:0] stop;
    logic [47:0] next;
    bit started;
    bit finished;
    int pieces;
    int aborted;
    int floor;
    bit first_translated;
    logic [35:0] first_page;
    longint last_cycle;
    longint shortest_gap;
  } split_t;

  // A span of another stream that shares the walk of a split span's first piece
  typedef struct {
    logic [1:0] stream;
    logic [47:0] gva;
    int split;
    bit aborted;
  } sharer_t;

  // settings written by the tests
  bit checking = 1'b0;
  int sync_epoch = 0;
  bit record_cycles = 1'b0;
  bit record_spans = 1'b0;

  // statistics
  longint spans = 0;
  longint aborted_spans = 0;
  longint cut_2m_spans = 0;
  longint descriptors = 0;
  longint last_span_cycle = 0;
  longint span_cycles [$];
  span_t recorded_spans [$];
  longint recorded_cycles [$];

  expect_t streams [4][$];
  bit abort_pending = 1'b0;
  logic [1:0] abort_stream = '0;
  logic [47:0] abort_gva = '0;
  logic [2:0] abort_code = '0;
  int aborted_keys [logic [67:0]];
  int fault_serial_limit = 0;
  logic previous_waiting = 1'b0;
  logic [127:0] previous_data = '0;

  // Epoch of the tables that a walk sees when it starts after an invalidation of its VMID has completed
  int fresh_all = 0;
  int fresh_vmid [logic [15:0]];

  // Epoch that a retried head span must show, because it walks again after the retry
  bit retry_set [4] = '{4{1'b0}};
  logic [47:0] retry_gva [4];
  int retry_epoch [4];

  // Expected splits, their sharers and floors that a test derives from its own timing
  split_t splits [$];
  sharer_t sharers [$];
  int active_split = -1;
  int piece_floor [logic [49:0]];

  function automatic logic [67:0] key_of(descriptor_t d, logic [47:0] gva);
    return {d.vmid, d.asid, gva[47:12]};
  endfunction

  function automatic bit idle();
    for (int s = 0; s < 4; s++) if (streams[s].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int stream_pending(int s);
    return streams[s].size();
  endfunction

  // Drop every expectation at a core reset
  function automatic void flush();
    for (int s = 0; s < 4; s++) streams[s].delete();
    abort_pending = 1'b0;
    aborted_keys.delete();
    previous_waiting = 1'b0;
    for (int s = 0; s < 4; s++) retry_set[s] = 1'b0;
    splits.delete();
    sharers.delete();
    active_split = -1;
    piece_floor.delete();
  endfunction

  function automatic int fresh(logic [15:0] vmid);
    if (fresh_vmid.exists(vmid) && fresh_vmid[vmid] > fresh_all) return fresh_vmid[vmid];
    return fresh_all;
  endfunction

  // Note a completed invalidation, whose changes were written at the given epoch
  function automatic void note_invalidation(bit every_vmid, logic [15:0] vmid, int at_epoch);
    if (every_vmid) begin
      if (at_epoch > fresh_all) fresh_all = at_epoch;
    end else if (at_epoch > fresh(vmid)) begin
      fresh_vmid[vmid] = at_epoch;
    end
  endfunction

  function automatic void note_retry(logic [1:0] stream, logic [47:0] gva);
    if (streams[stream].size() == 0) return;
    retry_set[stream] = 1'b1;
    retry_gva[stream] = gva;
    retry_epoch[stream] = fresh(streams[stream][0].descriptor.vmid);
  endfunction

  // Declare a span cut at 2 MB whose translation will be a 4 KB page, and return its index
  function automatic int expect_split(logic [1:0] stream, logic [47:0] first, longint bytes);
    split_t entry;
    entry.stream = stream;
    entry.first = first;
    entry.stop = first + 48'(bytes);
    entry.next = first;
    entry.started = 1'b0;
    entry.finished = 1'b0;
    entry.pieces = 0;
    entry.aborted = 0;
    entry.floor = 0;
    entry.first_translated = 1'b0;
    entry.first_page = '0;
    entry.last_cycle = 0;
    entry.shortest_gap = -1;
    splits.push_back(entry);
    return splits.size() - 1;
  endfunction

  // Declare a span that shares the walk of the last declared split's first piece, and whether an abort of that
  // walk aborts it
  function automatic void expect_sharer(logic [1:0] stream, logic [47:0] gva, bit aborted = 1'b0);
    sharer_t entry;
    entry.stream = stream;
    entry.gva = gva;
    entry.split = splits.size() - 1;
    entry.aborted = aborted;
    sharers.push_back(entry);
  endfunction

  // Declare the earliest epoch whose tables a span or piece must show
  function automatic void expect_floor(logic [1:0] stream, logic [47:0] gva, int at_epoch);
    piece_floor[{stream, gva}] = at_epoch;
  endfunction

  // Check that every declared split and sharer has left
  function automatic void check_expectations();
    foreach (splits[i]) begin
      if (!splits[i].finished)
        report::fail($sformatf("split span of stream %0d at %h did not leave in pieces: next piece %h of %h",
                               splits[i].stream, splits[i].first, splits[i].next, splits[i].stop));
    end
    foreach (sharers[i]) begin
      report::fail($sformatf("span of stream %0d at %h that shares a split span's walk never left", sharers[i].stream,
                             sharers[i].gva));
    end
    sharers.delete();
  endfunction

  // Find the earliest epoch that the span or piece at a stream's head may show
  function automatic int floor_of(expect_t entry, logic [1:0] stream, logic [47:0] gva);
    int floor;
    floor = entry.min_epoch;
    if (retry_set[stream] && retry_gva[stream] == gva && retry_epoch[stream] > floor) floor = retry_epoch[stream];
    if (piece_floor.exists({stream, gva}) && piece_floor[{stream, gva}] > floor) floor = piece_floor[{stream, gva}];
    if (active_split >= 0 && splits[active_split].stream == stream && splits[active_split].next == gva &&
        splits[active_split].floor > floor)
      floor = splits[active_split].floor;
    return floor;
  endfunction

  // Find the split that this span starts or continues, and fail a span that comes between two pieces
  function automatic int split_of(span_t s);
    if (active_split >= 0) begin
      if (s.stream != splits[active_split].stream || s.gva != splits[active_split].next) begin
        report::fail($sformatf("span left between two pieces of a split span: %s; next piece stream %0d gva %h",
                               describe(s), splits[active_split].stream, splits[active_split].next));
        return -1;
      end
      return active_split;
    end
    foreach (splits[i]) begin
      if (!splits[i].started && splits[i].stream == s.stream && splits[i].first == s.gva) return i;
    end
    return -1;
  endfunction

  function automatic logic [47:0] cursor(expect_t entry);
    return reference::run_start(entry.descriptor, entry.i1, entry.i2, entry.i3) + 48'(entry.offset);
  endfunction

  function automatic logic [47:0] next_address(int s);
    if (streams[s].size() == 0) return '1;
    return cursor(streams[s][0]);
  endfunction

  function automatic string describe(span_t s);
    return $sformatf("stream %0d gva %h length %0d hpa %h write %b cut_2m %b aborted %b last %b", s.stream, s.gva,
                     s.length + 1, s.hpa, s.write, s.cut_2m, s.aborted, s.last);
  endfunction

  function automatic string describe_cursor(expect_t entry);
    descriptor_t d;
    d = entry.descriptor;
    return $sformatf("descriptor %0d base %h counts %0d %0d %0d %0d strides %0d %0d %0d at run %0d %0d %0d offset %0d",
                     entry.serial, d.base, d.count0, d.count1, d.count2, d.count3, $signed(d.stride1),
                     $signed(d.stride2), $signed(d.stride3), entry.i1, entry.i2, entry.i3, entry.offset);
  endfunction

  // Advance a cursor past one span of the given length
  function automatic bit advance(inout expect_t entry, input longint length);
    entry.offset = entry.offset + length;
    if (entry.offset < longint'(entry.descriptor.count0) + 1) return 1'b0;
    entry.offset = 0;
    entry.i1 = entry.i1 + 1;
    if (entry.i1 <= int'(entry.descriptor.count1)) return 1'b0;
    entry.i1 = 0;
    entry.i2 = entry.i2 + 1;
    if (entry.i2 <= int'(entry.descriptor.count2)) return 1'b0;
    entry.i2 = 0;
    entry.i3 = entry.i3 + 1;
    if (entry.i3 <= int'(entry.descriptor.count3)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void accept_descriptor(logic [255:0] bits);
    expect_t entry;
    entry.descriptor = reference::unpack_descriptor(bits);
    entry.serial = int'(descriptors);
    entry.min_epoch = sync_epoch;
    entry.i1 = 0;
    entry.i2 = 0;
    entry.i3 = 0;
    entry.offset = 0;
    if (bits[95:83] != 13'd0) report::fail("bench presented a descriptor with reserved bits set");
    streams[entry.descriptor.stream].push_back(entry);
    descriptors = descriptors + 1;
  endfunction

  // Check one span against its stream's cursor and the reference translation
  function automatic void check_span(span_t s);
    expect_t entry;
    logic [47:0] address;
    longint remaining;
    longint boundary;
    longint length;
    bit done;
    bit matched;
    logic [67:0] key;
    translation_t result;
    int split;
    int piece;
    int floor;
    spans = spans + 1;
    last_span_cycle = cycle;
    if (record_cycles) span_cycles.push_back(cycle);
    if (record_spans) begin
      recorded_spans.push_back(s);
      recorded_cycles.push_back(cycle);
    end
    if (s.cut_2m) cut_2m_spans = cut_2m_spans + 1;
    if (streams[s.stream].size() == 0) begin
      report::fail($sformatf("span with no descriptor: %s", describe(s)));
      return;
    end
    entry = streams[s.stream][0];
    address = cursor(entry);
    key = key_of(entry.descriptor, address);
    if (s.gva != address)
      report::fail($sformatf("span gva expected %h: %s; %s", address, describe(s), describe_cursor(entry)));
    if (s.write != entry.descriptor.write) report::fail($sformatf("span direction: %s", describe(s)));
    if (s.reserved != 10'd0) report::fail($sformatf("span reserved bits %h", s.reserved));

    // Check that no span crosses a 4 KB boundary unless it was cut at 2 MB
    if (!s.cut_2m && longint'(s.gva[11:0]) + longint'(s.length) + 1 > 64'h1000)
      report::fail($sformatf("span with cut_2m clear crosses a 4 KB boundary: %s", describe(s)));
    if (s.cut_2m && longint'(s.gva[20:0]) + longint'(s.length) + 1 > 64'h20_0000)
      report::fail($sformatf("span cut at 2 MB crosses a 2 MB boundary: %s", describe(s)));
    remaining = longint'(entry.descriptor.count0) + 1 - entry.offset;
    boundary = s.cut_2m ? 64'h20_0000 : 64'h1000;
    length = boundary - (longint'(address) % boundary);
    if (remaining < length) length = remaining;
    if (longint'(s.length) + 1 != length)
      report::fail($sformatf("span length expected %0d: %s; %s", length, describe(s), describe_cursor(entry)));

    // Follow a declared split piece by piece
    floor = floor_of(entry, s.stream, s.gva);
    split = split_of(s);
    piece = -1;
    if (split >= 0) begin
      piece = splits[split].pieces;
      if (s.cut_2m) begin
        report::fail($sformatf("span cut at 2 MB with a 4 KB translation left whole, expected piece %0d: %s", piece,
                               describe(s)));
      end
      if (longint'(s.gva) + longint'(s.length) + 1 > longint'(splits[split].stop))
        report::fail($sformatf("piece %0d runs past its span's last byte %h: %s", piece, splits[split].stop - 48'd1,
                               describe(s)));
    end
    done = advance(entry, length);
    if (s.last != done) report::fail($sformatf("span last flag expected %b: %s", done, describe(s)));
    if (s.aborted) begin
      aborted_spans = aborted_spans + 1;
      if (s.hpa != 48'd0) report::fail($sformatf("aborted span with an address: %s", describe(s)));
      if (abort_pending && abort_stream == s.stream && abort_gva == s.gva) begin
        abort_pending = 1'b0;

        // Only the walk of a first piece is shared, so only its walk fault aborts other spans
        if (abort_code >= FAULT_GUEST_NOT_PRESENT && abort_code <= FAULT_NO_CONTEXT && piece <= 0)
          aborted_keys[key] = fault_serial_limit;
      end else if (!aborted_keys.exists(key)) begin
        report::fail($sformatf("span aborted with no abort of its walk: %s", describe(s)));
      end else if (entry.serial >= aborted_keys[key]) begin
        report::fail($sformatf("span of a descriptor accepted after its page's fault was presented left aborted: %s",
                               describe(s)));
      end
    end else begin
      if (aborted_keys.exists(key)) aborted_keys.delete(key);
      if (abort_pending && abort_stream == s.stream && abort_gva == s.gva)
        report::fail($sformatf("aborted head span left without its abort flag: %s", describe(s)));
      matched = 1'b0;
      for (int e = floor; e <= reference::epoch && !matched; e++) begin
        result = reference::translate(entry.descriptor.vmid, entry.descriptor.asid, s.gva, e);
        if (reference::span_fault(result, s.write, s.cut_2m) == FAULT_NONE && {result.ppn, s.gva[11:0]} == s.hpa)
          matched = 1'b1;
      end
      if (!matched) begin
        result = reference::translate(entry.descriptor.vmid, entry.descriptor.asid, s.gva, reference::epoch);
        report::fail($sformatf("span translation: %s; reference hpa %h fault %0d page_2m %b perm r%b w%b %s",
                       describe(s), {result.ppn, s.gva[11:0]}, reference::span_fault(result, s.write, s.cut_2m),
                       result.page_2m, result.perm_read, result.perm_write,
                       $sformatf("over epochs %0d to %0d", floor, reference::epoch)));
      end
    end
    if (retry_set[s.stream] && retry_gva[s.stream] == s.gva) retry_set[s.stream] = 1'b0;
    if (piece_floor.exists({s.stream, s.gva})) piece_floor.delete({s.stream, s.gva});
    if (split >= 0) note_piece(split, s, entry.descriptor.vmid);
    check_sharer(s);
    if (done) begin
      void'(streams[s.stream].pop_front());
    end else begin
      streams[s.stream][0] = entry;
    end
  endfunction

  // Move a split on past one piece; the next piece walks after this one has left
  function automatic void note_piece(int split, span_t s, logic [15:0] vmid);
    if (splits[split].pieces == 0 && !s.aborted) begin
      splits[split].first_translated = 1'b1;
      splits[split].first_page = s.hpa[47:12];
    end
    // Keep the shortest time between two pieces, which the later piece's walk from memory bounds from below
    if (splits[split].started &&
        (splits[split].shortest_gap < 0 || cycle - splits[split].last_cycle < splits[split].shortest_gap))
      splits[split].shortest_gap = cycle - splits[split].last_cycle;
    splits[split].last_cycle = cycle;
    splits[split].started = 1'b1;
    splits[split].pieces = splits[split].pieces + 1;
    if (s.aborted) splits[split].aborted = splits[split].aborted + 1;
    splits[split].next = s.gva + 48'(s.length) + 48'd1;
    splits[split].floor = fresh(vmid);
    if (s.last && splits[split].next != splits[split].stop)
      report::fail($sformatf("last flag on a piece before the split span's end %h: %s", splits[split].stop,
                             describe(s)));
    if (splits[split].next == splits[split].stop) begin
      splits[split].finished = 1'b1;
      active_split = -1;
      report::info($sformatf("split span of stream %0d at %h left as %0d pieces, %0d aborted, %0d or more cycles apart",
                             splits[split].stream, splits[split].first, splits[split].pieces, splits[split].aborted,
                             splits[split].shortest_gap));
    end else begin
      active_split = split;
    end
  endfunction

  // A span that shares a split span's walk leaves after the last piece with that walk's translation
  function automatic void check_sharer(span_t s);
    int split;
    for (int i = 0; i < sharers.size(); i++) begin
      if (sharers[i].stream != s.stream || sharers[i].gva != s.gva) continue;
      split = sharers[i].split;
      if (!splits[split].finished)
        report::fail($sformatf("span sharing the walk of the split span at %h left before its last piece: %s",
                               splits[split].first, describe(s)));
      if (s.aborted != sharers[i].aborted)
        report::fail($sformatf("span sharing the walk of the split span at %h left with aborted %b, expected %b: %s",
                               splits[split].first, s.aborted, sharers[i].aborted, describe(s)));
      else if (!s.aborted && splits[split].first_translated && s.hpa != {splits[split].first_page, s.gva[11:0]})
        report::fail($sformatf("span sharing the walk of the split span at %h: hpa %h, the first piece's page %h",
                               splits[split].first, s.hpa, splits[split].first_page));
      sharers.delete(i);
      return;
    end
  endfunction

  // Judge a fault record against the head span of its stream
  function automatic bit check_fault(logic [2:0] code, logic write, logic [1:0] stream, logic [47:0] gva);
    expect_t entry;
    logic [47:0] address;
    translation_t result;
    logic [2:0] walk_code;
    bit matched;
    int floor;
    if (code == FAULT_PAGE_SIZE)
      report::fail($sformatf("fault code 5 reported at stream %0d gva %h, which is never reported", stream, gva));
    if (streams[stream].size() == 0) begin
      report::fail($sformatf("fault record on stream %0d with no descriptor", stream));
      return 1'b0;
    end
    entry = streams[stream][0];
    address = cursor(entry);
    if (gva != address) begin
      report::fail($sformatf("fault record gva %h, head span of stream %0d at %h", gva, stream, address));
      return 1'b0;
    end
    if (active_split >= 0 && (splits[active_split].stream != stream || splits[active_split].next != gva))
      report::fail($sformatf("fault of stream %0d at %h between two pieces of the split span at %h", stream, gva,
                             splits[active_split].first));
    if (write != entry.descriptor.write) report::fail($sformatf("fault record write %b", write));
    floor = floor_of(entry, stream, gva);
    matched = 1'b0;
    for (int e = floor; e <= reference::epoch && !matched; e++) begin
      result = reference::translate(entry.descriptor.vmid, entry.descriptor.asid, gva, e);
      walk_code = reference::span_fault(result, write, 1'b0);
      if (walk_code == code) matched = 1'b1;
    end
    if (!matched) begin
      result = reference::translate(entry.descriptor.vmid, entry.descriptor.asid, gva, reference::epoch);
      report::fail($sformatf("fault code %0d at stream %0d gva %h, reference code %0d, epochs %0d to %0d", code, stream,
                             gva, reference::span_fault(result, write, 1'b0), floor, reference::epoch));
    end
    if (aborted_keys.exists(key_of(entry.descriptor, gva))) aborted_keys.delete(key_of(entry.descriptor, gva));

    // Descriptors accepted from now on come after this walk's fault, so none of their spans waits on it
    fault_serial_limit = int'(descriptors);
    return matched;
  endfunction

  function automatic void expect_abort(logic [1:0] stream, logic [47:0] gva, logic [2:0] code);
    abort_pending = 1'b1;
    abort_stream = stream;
    abort_gva = gva;
    abort_code = code;
  endfunction

  // Sample the ports before each edge, and span_data only while span_valid is high, since it is undefined otherwise
  always @(negedge clk) begin
    if (!rst_n) begin
      flush();
    end else if (checking) begin
      if (previous_waiting && span_valid !== 1'b1) report::fail("span valid fell before its handshake");
      if (desc_valid && desc_ready) accept_descriptor(desc_data);
      if (span_valid === 1'b1) begin
        if (previous_waiting && span_data != previous_data) report::fail("span data changed before its handshake");
        if (span_ready) check_span(reference::unpack_span(span_data));
        previous_data = span_data;
      end
      previous_waiting = span_valid === 1'b1 && span_ready !== 1'b1;
    end
  end

endmodule
