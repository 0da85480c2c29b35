// Translation reference model
package ptw_ref_model;

  // descriptor fields
  typedef struct {
    logic [47:0] base;
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [1:0] stream;
    logic write;
    logic [15:0] count0;
    logic [15:0] count1;
    logic [15:0] count2;
    logic [15:0] count3;
    logic [31:0] stride1;
    logic [31:0] stride2;
    logic [31:0] stride3;
  } descriptor_t;

  // span fields
  typedef struct {
    logic [47:0] hpa;
    logic [15:0] length;
    logic [1:0] stream;
    logic write;
    logic cut_2m;
    logic aborted;
    logic last;
    logic [47:0] gva;
    logic [9:0] reserved;
  } span_t;

  // one walk result
  typedef struct {
    logic [2:0] fault;
    logic [35:0] ppn;
    logic page_2m;
    logic perm_read;
    logic perm_write;
  } translation_t;

  // one context of the block
  typedef struct {
    logic valid;
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [35:0] guest_root;
    logic [35:0] host_root;
  } context_t;

  // versioned storage
  typedef struct {
    int epoch;
    logic [63:0] value;
  } word_version_t;

  typedef struct {
    int epoch;
    context_t value;
  } context_version_t;

  // virtual machine: host tables and guest physical allocators
  typedef struct {
    logic [15:0] vmid;
    logic [35:0] host_root;
    logic [35:0] next_guest_table;
    logic [35:0] next_guest_data;
    logic [35:0] data_stride;
    logic [26:0] next_guest_region;
  } machine_t;

  // guest address space
  typedef struct {
    int machine;
    logic [15:0] asid;
    logic [35:0] guest_root;
  } space_t;

  localparam logic [2:0] FAULT_NONE = 3'd0;
  localparam logic [2:0] FAULT_GUEST_NOT_PRESENT = 3'd1;
  localparam logic [2:0] FAULT_HOST_NOT_PRESENT = 3'd2;
  localparam logic [2:0] FAULT_BUS_ERROR = 3'd3;
  localparam logic [2:0] FAULT_NO_CONTEXT = 3'd4;
  localparam logic [2:0] FAULT_PAGE_SIZE = 3'd5;
  localparam logic [2:0] FAULT_PERMISSION = 3'd6;

  localparam logic [1:0] PERM_NONE = 2'b00;
  localparam logic [1:0] PERM_READ = 2'b01;
  localparam logic [1:0] PERM_WRITE = 2'b10;
  localparam logic [1:0] PERM_READ_WRITE = 2'b11;

  // Model state, encoding and table building, in a class so that each method is compiled once
  class reference;

    // state
    static longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
    static int epoch = 0;
    static word_version_t memory_words [logic [44:0]][$];
    static int error_history [logic [41:0]][$];
    static context_version_t context_history [16][$];
    static bit table_frames [logic [35:0]];
    static translation_t memo [logic [99:0]];
    static machine_t machines [$];
    static space_t spaces [$];
    static logic [35:0] next_table_frame = 36'h0_0010_0000;
    static logic [35:0] next_data_frame = 36'hA_BC00_0000;
    static logic [26:0] next_data_region = 27'h380_0000;
    static bit decorate = 1'b1;

    // Random numbers

    static function void seed_random(longint unsigned seed);
      random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    endfunction

    static function longint unsigned random64();
      longint unsigned z;
      random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
      z = random_state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    static function int unsigned random_below(int unsigned limit);
      if (limit == 0) return 0;
      return int'(random64() % longint'(limit));
    endfunction

    static function int random_range(int low, int high);
      return low + int'(random_below(high - low + 1));
    endfunction

    static function bit random_chance(int percent);
      return random_below(100) < percent;
    endfunction

    // Descriptor and span encoding

    static function logic [255:0] pack_descriptor(descriptor_t d);
      logic [255:0] bits;
      bits = '0;
      bits[47:0] = d.base;
      bits[63:48] = d.vmid;
      bits[79:64] = d.asid;
      bits[81:80] = d.stream;
      bits[82] = d.write;
      bits[111:96] = d.count0;
      bits[127:112] = d.count1;
      bits[143:128] = d.count2;
      bits[159:144] = d.count3;
      bits[191:160] = d.stride1;
      bits[223:192] = d.stride2;
      bits[255:224] = d.stride3;
      return bits;
    endfunction

    static function descriptor_t unpack_descriptor(logic [255:0] bits);
      descriptor_t d;
      d.base = bits[47:0];
      d.vmid = bits[63:48];
      d.asid = bits[79:64];
      d.stream = bits[81:80];
      d.write = bits[82];
      d.count0 = bits[111:96];
      d.count1 = bits[127:112];
      d.count2 = bits[143:128];
      d.count3 = bits[159:144];
      d.stride1 = bits[191:160];
      d.stride2 = bits[223:192];
      d.stride3 = bits[255:224];
      return d;
    endfunction

    static function span_t unpack_span(logic [127:0] bits);
      span_t s;
      s.hpa = bits[47:0];
      s.length = bits[63:48];
      s.stream = bits[65:64];
      s.write = bits[66];
      s.cut_2m = bits[67];
      s.aborted = bits[68];
      s.last = bits[69];
      s.gva = bits[117:70];
      s.reserved = bits[127:118];
      return s;
    endfunction

    static function descriptor_t make_descriptor(logic [47:0] base, int space, logic [1:0] stream, logic write,
                                                    int bytes, int rows, longint stride, int planes = 1,
                                                    longint plane_stride = 0, int blocks = 1,
                                                    longint block_stride = 0);
      descriptor_t d;
      d.base = base;
      d.vmid = machines[spaces[space].machine].vmid;
      d.asid = spaces[space].asid;
      d.stream = stream;
      d.write = write;
      d.count0 = 16'(bytes - 1);
      d.count1 = 16'(rows - 1);
      d.count2 = 16'(planes - 1);
      d.count3 = 16'(blocks - 1);
      d.stride1 = 32'(stride);
      d.stride2 = 32'(plane_stride);
      d.stride3 = 32'(block_stride);
      return d;
    endfunction

    // Runs of a descriptor

    // Start address of run (i1, i2, i3)
    static function logic [47:0] run_start(descriptor_t d, int i1, int i2, int i3);
      longint offset;
      offset = longint'(i1) * longint'($signed(d.stride1)) + longint'(i2) * longint'($signed(d.stride2)) +
               longint'(i3) * longint'($signed(d.stride3));
      return d.base + 48'(offset);
    endfunction

    static function longint descriptor_bytes(descriptor_t d);
      return (longint'(d.count0) + 1) * (longint'(d.count1) + 1) * (longint'(d.count2) + 1) *
             (longint'(d.count3) + 1);
    endfunction

    // Versioned memory

    // A change is written at the current epoch, and a read at an epoch sees the last version
    // written at or before it.

    static function void next_epoch();
      epoch = epoch + 1;
    endfunction

    static function logic [63:0] read_word(logic [47:0] address, int at_epoch);
      logic [44:0] key;
      key = address[47:3];
      if (!memory_words.exists(key)) return 64'd0;
      for (int i = memory_words[key].size() - 1; i >= 0; i--) begin
        if (memory_words[key][i].epoch <= at_epoch) return memory_words[key][i].value;
      end
      return 64'd0;
    endfunction

    static function logic [63:0] read_now(logic [47:0] address);
      return read_word(address, epoch);
    endfunction

    static function void write_word(logic [47:0] address, logic [63:0] value);
      logic [44:0] key;
      word_version_t version;
      key = address[47:3];
      version.epoch = epoch;
      version.value = value;
      if (memory_words.exists(key) && memory_words[key].size() > 0 &&
          memory_words[key][memory_words[key].size() - 1].epoch == epoch) begin
        memory_words[key][memory_words[key].size() - 1].value = value;
      end else begin
        memory_words[key].push_back(version);
      end
      memo.delete();
    endfunction

    static function bit line_error(logic [47:0] address, int at_epoch);
      logic [41:0] key;
      key = address[47:6];
      if (!error_history.exists(key)) return 1'b0;
      for (int i = error_history[key].size() - 1; i >= 0; i--) begin
        if (error_history[key][i] <= at_epoch) return (i % 2) == 0;
      end
      return 1'b0;
    endfunction

    // Mark or clear a bus-error line, whose versions alternate between set and clear
    static function void set_line_error(logic [47:0] address, bit value);
      logic [41:0] key;
      key = address[47:6];
      if (line_error(address, epoch) == value) return;
      error_history[key].push_back(epoch);
      memo.delete();
    endfunction

    static function bit is_table_line(logic [47:0] address);
      return table_frames.exists(address[47:12]);
    endfunction

    // Contexts

    static function void set_context(int index, context_t value);
      context_version_t version;
      version.epoch = epoch;
      version.value = value;
      context_history[index].push_back(version);
      memo.delete();
    endfunction

    static function context_t context_at(int index, int at_epoch);
      context_t empty;
      empty = '{valid: 1'b0, vmid: 16'd0, asid: 16'd0, guest_root: 36'd0, host_root: 36'd0};
      for (int i = context_history[index].size() - 1; i >= 0; i--) begin
        if (context_history[index][i].epoch <= at_epoch) return context_history[index][i].value;
      end
      return empty;
    endfunction

    static function void clear_contexts();
      context_t empty;
      empty = '{valid: 1'b0, vmid: 16'd0, asid: 16'd0, guest_root: 36'd0, host_root: 36'd0};
      for (int i = 0; i < 16; i++) begin
        if (context_at(i, epoch).valid) set_context(i, empty);
      end
    endfunction

    static function int find_context(logic [15:0] vmid, logic [15:0] asid, int at_epoch);
      context_t entry;
      for (int i = 0; i < 16; i++) begin
        entry = context_at(i, at_epoch);
        if (entry.valid && entry.vmid == vmid && entry.asid == asid) return i;
      end
      return -1;
    endfunction

    // Two-dimensional walk

    static function logic [47:0] entry_address(logic [35:0] table_page, logic [47:0] address, int level);
      logic [8:0] index;
      index = address[12 + 9 * (level - 1) +: 9];
      return {table_page, 12'd0} + {36'd0, index, 3'd0};
    endfunction

    // Translate a guest physical address through the host tables
    static function logic [2:0] host_walk(logic [35:0] host_root, logic [47:0] gpa, int at_epoch,
                                             output logic [47:0] hpa, output logic large_page,
                                             output logic [1:0] perm);
      logic [35:0] table_page;
      logic [47:0] address;
      logic [63:0] entry;
      table_page = host_root;
      hpa = '0;
      large_page = 1'b0;
      perm = 2'b00;
      for (int level = 4; level >= 1; level--) begin
        address = entry_address(table_page, gpa, level);
        if (line_error(address, at_epoch)) return FAULT_BUS_ERROR;
        entry = read_word(address, at_epoch);
        if (!entry[0]) return FAULT_HOST_NOT_PRESENT;
        if (level == 2 && entry[7]) begin
          hpa = {entry[47:21], gpa[20:0]};
          large_page = 1'b1;
          perm = entry[2:1];
          return FAULT_NONE;
        end
        if (level == 1) begin
          hpa = {entry[47:12], gpa[11:0]};
          perm = entry[2:1];
          return FAULT_NONE;
        end
        table_page = entry[47:12];
      end
      return FAULT_NONE;
    endfunction

    // Walk the guest tables, each table address through the host tables first
    static function translation_t walk(logic [15:0] vmid, logic [15:0] asid, logic [47:0] gva, int at_epoch);
      translation_t result;
      context_t entry_context;
      int index;
      logic [47:0] table_gpa;
      logic [47:0] entry_hpa;
      logic [47:0] gpa;
      logic [47:0] hpa;
      logic [63:0] entry;
      logic guest_large;
      logic host_large;
      logic [1:0] guest_perm;
      logic [1:0] host_perm;
      logic [2:0] code;
      result = '{fault: FAULT_NONE, ppn: 36'd0, page_2m: 1'b0, perm_read: 1'b0, perm_write: 1'b0};
      index = find_context(vmid, asid, at_epoch);
      if (index < 0) begin
        result.fault = FAULT_NO_CONTEXT;
        return result;
      end
      entry_context = context_at(index, at_epoch);
      table_gpa = {entry_context.guest_root, 12'd0};
      gpa = '0;
      guest_large = 1'b0;
      guest_perm = 2'b00;
      for (int level = 4; level >= 1; level--) begin
        code = host_walk(entry_context.host_root, entry_address(table_gpa[47:12], gva, level), at_epoch, entry_hpa,
                         host_large, host_perm);
        if (code != FAULT_NONE) begin
          result.fault = code;
          return result;
        end
        if (line_error(entry_hpa, at_epoch)) begin
          result.fault = FAULT_BUS_ERROR;
          return result;
        end
        entry = read_word(entry_hpa, at_epoch);
        if (!entry[0]) begin
          result.fault = FAULT_GUEST_NOT_PRESENT;
          return result;
        end
        if (level == 2 && entry[7]) begin
          gpa = {entry[47:21], gva[20:0]};
          guest_large = 1'b1;
          guest_perm = entry[2:1];
          break;
        end
        if (level == 1) begin
          gpa = {entry[47:12], gva[11:0]};
          guest_perm = entry[2:1];
          break;
        end
        table_gpa = {entry[47:12], 12'd0};
      end
      code = host_walk(entry_context.host_root, gpa, at_epoch, hpa, host_large, host_perm);
      if (code != FAULT_NONE) begin
        result.fault = code;
        return result;
      end
      result.ppn = hpa[47:12];
      result.page_2m = guest_large && host_large;
      result.perm_read = guest_perm[0] && host_perm[0];
      result.perm_write = guest_perm[1] && host_perm[1];
      return result;
    endfunction

    static function translation_t translate(logic [15:0] vmid, logic [15:0] asid, logic [47:0] gva, int at_epoch);
      logic [99:0] key;
      key = {32'(at_epoch), vmid, asid, gva[47:12]};
      if (memo.exists(key)) return memo[key];
      memo[key] = walk(vmid, asid, gva, at_epoch);
      return memo[key];
    endfunction

    // Fault code of one span with its own cut and direction
    static function logic [2:0] span_fault(translation_t result, logic write, logic cut_2m);
      if (result.fault != FAULT_NONE) return result.fault;
      if (cut_2m && !result.page_2m) return FAULT_PAGE_SIZE;
      if (write ? !result.perm_write : !result.perm_read) return FAULT_PERMISSION;
      return FAULT_NONE;
    endfunction

    // Table building

    static function logic [63:0] junk(logic [63:0] mask);
      if (!decorate) return 64'd0;
      return random64() & mask;
    endfunction

    // Fill the ignored bits with noise; a level 2 pointer keeps its large bit clear
    static function logic [63:0] pointer_entry(logic [35:0] page, int level);
      logic [63:0] noise;
      noise = junk(64'hFFFF_0000_0000_0FFE);
      if (level == 2) noise[7] = 1'b0;
      return {noise[63:48], page, noise[11:1], 1'b1};
    endfunction

    static function logic [63:0] leaf_entry(logic [35:0] page, logic [1:0] perm, bit large_page);
      logic [63:0] noise;
      logic [63:0] entry;
      noise = junk(64'hFFFF_0000_001F_FFF8);
      entry = {noise[63:48], page, noise[11:8], large_page ? 1'b1 : noise[7], noise[6:3], perm, 1'b1};
      if (large_page) entry[20:12] = noise[20:12];
      return entry;
    endfunction

    static function logic [35:0] allocate_table_frame();
      logic [35:0] frame;
      frame = next_table_frame;
      next_table_frame = next_table_frame + 1;
      table_frames[frame] = 1'b1;
      return frame;
    endfunction

    static function logic [35:0] allocate_data_frame();
      logic [35:0] frame;
      frame = next_data_frame;
      next_data_frame = next_data_frame + 1;
      return frame;
    endfunction

    static function logic [26:0] allocate_data_region();
      logic [26:0] region;
      region = next_data_region;
      next_data_region = next_data_region + 1;
      return region;
    endfunction

    // Write a host mapping, creating missing host tables
    static function void host_map(logic [35:0] host_root, logic [35:0] gpa_page, logic [35:0] hpa_page,
                                     logic [1:0] perm, bit large_page);
      logic [35:0] table_page;
      logic [47:0] gpa;
      logic [47:0] address;
      logic [63:0] entry;
      int leaf_level;
      gpa = {gpa_page, 12'd0};
      table_page = host_root;
      leaf_level = large_page ? 2 : 1;
      for (int level = 4; level > leaf_level; level--) begin
        address = entry_address(table_page, gpa, level);
        entry = read_now(address);
        if (!entry[0] || (level == 2 && entry[7])) begin
          entry = pointer_entry(allocate_table_frame(), level);
          write_word(address, entry);
        end
        table_page = entry[47:12];
      end
      write_word(entry_address(table_page, gpa, leaf_level), leaf_entry(hpa_page, perm, large_page));
    endfunction

    // Host address of a guest physical address at the current epoch, or all ones
    static function logic [47:0] host_address(int machine, logic [47:0] gpa);
      logic [47:0] hpa;
      logic large_page;
      logic [1:0] perm;
      if (host_walk(machines[machine].host_root, gpa, epoch, hpa, large_page, perm) != FAULT_NONE) return '1;
      return hpa;
    endfunction

    static function int add_machine(logic [15:0] vmid);
      machine_t entry;
      entry.vmid = vmid;
      entry.host_root = allocate_table_frame();
      entry.next_guest_table = 36'h0_0004_0000 + 36'(machines.size()) * 36'h0_0100_0000;
      entry.next_guest_data = 36'h1_0000_0000 + 36'(machines.size()) * 36'h0_1000_0000;
      entry.data_stride = 36'd1;
      entry.next_guest_region = 27'h050_0000 + 27'(machines.size()) * 27'h001_0000;
      machines.push_back(entry);
      return machines.size() - 1;
    endfunction

    // Give a guest table page random host leaf permissions, which the walk must ignore
    static function logic [35:0] allocate_guest_table(int machine);
      logic [35:0] gpa_page;
      gpa_page = machines[machine].next_guest_table;
      machines[machine].next_guest_table = gpa_page + 1;
      host_map(machines[machine].host_root, gpa_page, allocate_table_frame(), 2'(random_below(4)), 1'b0);
      return gpa_page;
    endfunction

    static function int add_space(int machine, logic [15:0] asid);
      space_t entry;
      entry.machine = machine;
      entry.asid = asid;
      entry.guest_root = allocate_guest_table(machine);
      spaces.push_back(entry);
      return spaces.size() - 1;
    endfunction

    static function context_t space_context(int space);
      context_t entry;
      entry.valid = 1'b1;
      entry.vmid = machines[spaces[space].machine].vmid;
      entry.asid = spaces[space].asid;
      entry.guest_root = spaces[space].guest_root;
      entry.host_root = machines[spaces[space].machine].host_root;
      return entry;
    endfunction

    // Host address of a guest entry, creating missing guest tables down to the level
    static function logic [47:0] guest_entry_address(int space, logic [47:0] gva, int level, bit create);
      int machine;
      logic [35:0] table_gpa;
      logic [47:0] address;
      logic [63:0] entry;
      machine = spaces[space].machine;
      table_gpa = spaces[space].guest_root;
      for (int current = 4; current > level; current--) begin
        address = host_address(machine, entry_address(table_gpa, gva, current));
        entry = read_now(address);
        if (!entry[0] || (current == 2 && entry[7])) begin
          if (!create) return '1;
          entry = pointer_entry(allocate_guest_table(machine), current);
          write_word(address, entry);
        end
        table_gpa = entry[47:12];
      end
      return host_address(machine, entry_address(table_gpa, gva, level));
    endfunction

    static function logic [47:0] host_entry_address(int machine, logic [47:0] gpa, int level);
      logic [35:0] table_page;
      logic [63:0] entry;
      table_page = machines[machine].host_root;
      for (int current = 4; current > level; current--) begin
        entry = read_now(entry_address(table_page, gpa, current));
        if (!entry[0]) return '1;
        table_page = entry[47:12];
      end
      return entry_address(table_page, gpa, level);
    endfunction

    // Map one 4 KB guest page to fresh guest and host pages; returns the host page
    static function logic [35:0] map_page(int space, logic [35:0] gva_page, logic [1:0] guest_perm = 2'b11,
                                             logic [1:0] host_perm = 2'b11);
      int machine;
      logic [35:0] gpa_page;
      logic [35:0] hpa_page;
      machine = spaces[space].machine;
      gpa_page = machines[machine].next_guest_data;
      machines[machine].next_guest_data = gpa_page + machines[machine].data_stride;
      hpa_page = allocate_data_frame();
      host_map(machines[machine].host_root, gpa_page, hpa_page, host_perm, 1'b0);
      write_word(guest_entry_address(space, {gva_page, 12'd0}, 1, 1'b1), leaf_entry(gpa_page, guest_perm, 1'b0));
      return hpa_page;
    endfunction

    // Map a guest page onto an existing guest physical page
    static function void map_guest_page(int space, logic [35:0] gva_page, logic [35:0] gpa_page,
                                           logic [1:0] perm);
      write_word(guest_entry_address(space, {gva_page, 12'd0}, 1, 1'b1), leaf_entry(gpa_page, perm, 1'b0));
    endfunction

    // Map one 2 MB guest region, each stage with a 2 MB or 4 KB leaf
    static function void map_region(int space, logic [26:0] gva_region, bit guest_large, bit host_large,
                                       logic [1:0] perm = 2'b11);
      int machine;
      logic [26:0] gpa_region;
      logic [26:0] hpa_region;
      logic [35:0] gva_page;
      machine = spaces[space].machine;
      gpa_region = machines[machine].next_guest_region;
      machines[machine].next_guest_region = gpa_region + 1;
      hpa_region = allocate_data_region();
      if (host_large) begin
        host_map(machines[machine].host_root, {gpa_region, 9'd0}, {hpa_region, 9'd0}, perm, 1'b1);
      end else begin
        for (int i = 0; i < 512; i++) begin
          host_map(machines[machine].host_root, {gpa_region, 9'(i)}, {hpa_region, 9'(511 - i)}, perm, 1'b0);
        end
      end
      if (guest_large) begin
        write_word(guest_entry_address(space, {gva_region, 21'd0}, 2, 1'b1),
                   leaf_entry({gpa_region, 9'd0}, perm, 1'b1));
      end else begin
        for (int i = 0; i < 512; i++) begin
          gva_page = {gva_region, 9'(i)};
          write_word(guest_entry_address(space, {gva_page, 12'd0}, 1, 1'b1),
                     leaf_entry({gpa_region, 9'(i)}, perm, 1'b0));
        end
      end
    endfunction

    // Guest leaf of a 4 KB page
    static function logic [47:0] guest_leaf_address(int space, logic [35:0] gva_page);
      return guest_entry_address(space, {gva_page, 12'd0}, 1, 1'b0);
    endfunction

    // Host leaf that maps the final guest physical page of a 4 KB guest page
    static function logic [47:0] host_leaf_address(int space, logic [35:0] gva_page);
      logic [63:0] entry;
      logic [47:0] address;
      address = guest_leaf_address(space, gva_page);
      entry = read_now(address);
      return host_entry_address(spaces[space].machine, {entry[47:12], 12'd0}, 1);
    endfunction

    static function void set_entry_bits(logic [47:0] address, logic [63:0] mask, logic [63:0] value);
      write_word(address, (read_now(address) & ~mask) | (value & mask));
    endfunction

  endclass

endpackage
