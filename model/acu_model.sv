package acu_model_pkg;

  // WORD KINDS
  localparam int KIND_STATUS = 0;
  localparam int KIND_TIME   = 1;
  localparam int KIND_PASS   = 2;
  localparam int KIND_FAIL   = 3;

  // BRANCH ACTIONS
  localparam int NEXT = 0;
  localparam int WAIT = 0;
  localparam int JUMP = 1;
  localparam int PASS = 2;
  localparam int FAIL = 3;

  // PREDICATE OPERATIONS
  localparam int OP_EQ = 0;
  localparam int OP_NE = 1;
  localparam int OP_LT = 2;
  localparam int OP_GE = 3;

  // REGISTER MAP
  localparam logic [15:0] ADDR_CTRL         = 16'h0000;
  localparam logic [15:0] ADDR_STATUS       = 16'h0004;
  localparam logic [15:0] ADDR_OVERRUNS     = 16'h0008;
  localparam logic [15:0] ADDR_TIME         = 16'h000C;
  localparam logic [15:0] ADDR_UCODE_SELECT = 16'h0010;
  localparam logic [15:0] ADDR_HIST_STATUS  = 16'h0014;
  localparam logic [15:0] ADDR_HIST_RESTART = 16'h0018;
  localparam logic [15:0] ADDR_RECORD       = 16'h001C;
  localparam logic [15:0] ADDR_CONFIG       = 16'h0020;
  localparam logic [15:0] ADDR_PRED         = 16'h0100;
  localparam logic [15:0] ADDR_ASSERT       = 16'h0200;
  localparam logic [15:0] ADDR_UCODE        = 16'h1000;
  localparam logic [15:0] ADDR_HIST         = 16'h2000;

  localparam logic [31:0] CTRL_ARM      = 32'h1;
  localparam logic [31:0] CTRL_TRACE_EN = 32'h2;

  typedef enum int {
    REG_NONE,
    REG_CTRL,
    REG_STATUS,
    REG_OVERRUNS,
    REG_TIME,
    REG_UCODE_SELECT,
    REG_HIST_STATUS,
    REG_HIST_RESTART,
    REG_RECORD,
    REG_CONFIG,
    REG_PRED_CFG,
    REG_PRED_VALUE,
    REG_ANTECEDENT,
    REG_ASSERT_CFG,
    REG_DROPS,
    REG_UCODE,
    REG_HIST
  } register_t;

  function automatic logic [31:0] instruction(int pred, bit invert, int on_true, int on_false,
                                              int on_time, int target, int window);
    logic [31:0] word;
    word        = '0;
    word[4:0]   = pred[4:0];
    word[5]     = invert;
    word[7:6]   = on_true[1:0];
    word[9:8]   = on_false[1:0];
    word[11:10] = on_time[1:0];
    word[19:12] = target[7:0];
    word[31:20] = window[11:0];
    return word;
  endfunction

  function automatic logic [31:0] assert_config(bit enable, bit report_pass, int xtrig, int start_pc);
    return {16'h0, start_pc[7:0], xtrig[3:0], 2'b00, report_pass, enable};
  endfunction

  function automatic logic [31:0] pred_config(int field, int op);
    return {26'h0, op[1:0], 1'b0, field[2:0]};
  endfunction

  function automatic logic [31:0] pred_value(int mask, int value);
    return {value[15:0], mask[15:0]};
  endfunction

  // CROSS-TRIGGER HOLD
  // An output is high in each cycle in which a failure of one of its assertions shows, and in
  // the three cycles after the last one.
  localparam int XTRIG_HOLD = 4;

  class acu_xtrig_hold;
    int remaining[4];   // high cycles left after the current one, by bit

    function new();
      reset();
    endfunction

    function void reset();
      foreach (remaining[i]) remaining[i] = 0;
    endfunction

    function acu_xtrig_hold copy();
      acu_xtrig_hold other;
      other = new();
      foreach (remaining[i]) other.remaining[i] = remaining[i];
      return other;
    endfunction

    // Outputs of one cycle, given the bits that one-cycle pulses would raise in it.
    function logic [3:0] step(logic [3:0] hit);
      logic [3:0] outputs;
      for (int i = 0; i < 4; i++) begin
        outputs[i] = hit[i] || remaining[i] > 0;
        if (hit[i]) remaining[i] = XTRIG_HOLD - 1;
        else if (remaining[i] > 0) remaining[i]--;
      end
      return outputs;
    endfunction
  endclass

  // Decodes an address into a register and its index; REG_NONE for anything outside the map.
  function automatic register_t decode(logic [15:0] address, output int index);
    index = 0;
    if (address[1:0] != 2'b00) return REG_NONE;
    case (address)
      ADDR_CTRL:         return REG_CTRL;
      ADDR_STATUS:       return REG_STATUS;
      ADDR_OVERRUNS:     return REG_OVERRUNS;
      ADDR_TIME:         return REG_TIME;
      ADDR_UCODE_SELECT: return REG_UCODE_SELECT;
      ADDR_HIST_STATUS:  return REG_HIST_STATUS;
      ADDR_HIST_RESTART: return REG_HIST_RESTART;
      ADDR_RECORD:       return REG_RECORD;
      ADDR_CONFIG:       return REG_CONFIG;
      default: ;
    endcase
    if (address >= 16'h0100 && address < 16'h0200) begin
      index = (address - 16'h0100) >> 3;
      return address[2] ? REG_PRED_VALUE : REG_PRED_CFG;
    end
    if (address >= 16'h0200 && address < 16'h0400) begin
      index = (address - 16'h0200) >> 4;
      case (address[3:2])
        2'd0: return REG_ANTECEDENT;
        2'd1: return REG_ASSERT_CFG;
        2'd2: return REG_DROPS;
        default: return REG_NONE;
      endcase
    end
    if (address >= 16'h1000 && address < 16'h1400) begin
      index = (address - 16'h1000) >> 2;
      return REG_UCODE;
    end
    if (address >= 16'h2000 && address < 16'h3000) begin
      index = (address - 16'h2000) >> 2;
      return REG_HIST;
    end
    return REG_NONE;
  endfunction

  // One expected pass or fail record. Its start is the frame that started the surviving attempt;
  // further starts are accepted only where the model could not tell which slot held which attempt.
  class acu_record;
    int kind;
    int assertion;
    int starts[$];
    int frame;         // frame whose step ended the attempt
    int slot;
  endclass

  class acu_model;

    // SIZES
    int slots_per_group = 8;
    int groups          = 6;

    // CONFIGURATION
    logic [31:0] ctrl;
    logic [2:0]  ucode_select;
    logic [31:0] pred_cfg[32];
    logic [31:0] pred_val[32];
    logic [31:0] antecedent[32];
    logic [31:0] assert_cfg[32];
    logic [31:0] ucode[6][256];

    // COUNTERS
    int overruns;
    int drops[32];
    int frames_since_arm;

    // SLOTS
    bit     slot_live[48];
    bit     slot_pending[48];      // ended, record not surely handed on
    int     slot_assertion[48];
    int     slot_pc[48];
    int     slot_timer[48];
    bit     slot_report_pass[48];  // REPORT_PASS when the attempt started
    int     slot_starts[48][$];
    int     slot_early_frame[48];  // frame that placed the slot in pairs 0 to 2, else -1
    bit     slot_new_record[48];   // ended with a record in this frame
    int     slot_end_frame[48];
    bit     slot_failed[48];
    longint slot_ready[48];        // cycle from which the group can hand the record on
    longint slot_free_at[48];      // pending slot is free from this cycle, 0 when not known
    longint slot_free_early[48];   // pending slot is not free before this cycle
    bit     slot_known[48];        // the block holds this attempt in this slot too

    // PAIR 0 PLACEMENTS CANCELLED IN THE LAST FRAME
    int cancelled_slot[$];
    int cancelled_assertion[$];
    int cancelled_pc[$];

    // RECORD HAND-OFF
    // A group hands a record on in the cycle in which its slot ends when the group offers
    // nothing else. Otherwise the cycle depends on the report unit's order among the groups,
    // which is free, so the model only bounds it and takes the slot as free from the next
    // frame on. While a placement could depend on such a slot, the model's slots may hold
    // other attempts than the block's, and merges then accept the start time of any attempt
    // that they joined.
    longint   report_done;         // every record so far is taken before this cycle
    bit [5:0] busy_groups;         // groups that may still offer a record
    bit       report_blocked;      // the record FIFO may be full, which no bound covers
    bit       map_sure;            // the model's slots hold the block's attempts
    longint   last_frame_cycle;

    // HISTORY
    logic [127:0] history[256];
    int           history_count;
    bit           history_frozen;

    // RESULTS OF THE LAST FRAME
    acu_record   records[$];
    logic [31:0] fail_by_pair[4];      // failures of slots that the block holds in the same pair
    int          fail_open[$];         // assertions of failing slots whose pair is not known
    int          picks[$];
    int          pick_slot[$];         // slot placed, -1 merged, -2 dropped
    int          pick_merge_slot[$];   // survivor that a merged pick joined
    int          exact_merges;         // live merges whose survivor the model knew
    int          loose_merges;
    bit          tight;                // few free slots: placement depends on record drain timing
    int          watch = -1;           // assertion whose steps are printed

    function new();
      reset_core();
      foreach (ucode[copy, word]) ucode[copy][word] = 'x;
      foreach (history[f]) history[f] = 'x;
    endfunction

    // RESETS AND ARMING
    function void reset_core();
      ctrl         = '0;
      ucode_select = '0;
      foreach (pred_cfg[p]) begin
        pred_cfg[p] = '0;
        pred_val[p] = '0;
      end
      foreach (antecedent[a]) begin
        antecedent[a] = '0;
        assert_cfg[a] = '0;
        drops[a]      = 0;
      end
      overruns       = 0;
      history_count  = 0;
      history_frozen = 0;
      tight          = 0;
      clear_slots();
    endfunction

    // A disarm loses the records that groups offer, so no hand-off is left to wait for.
    function void clear_slots();
      foreach (slot_live[s]) begin
        slot_live[s]        = 0;
        slot_pending[s]     = 0;
        slot_early_frame[s] = -1;
        slot_starts[s]      = {};
      end
      cancelled_slot.delete();
      cancelled_assertion.delete();
      cancelled_pc.delete();
      frames_since_arm = 0;
      report_done      = 0;
      busy_groups      = '0;
      map_sure         = 1;
      last_frame_cycle = -1000;
    endfunction

    function bit armed();
      return ctrl[0];
    endfunction

    // SLOT GEOMETRY
    function bit slot_exists(int slot);
      return (slot % 8) < slots_per_group;
    endfunction

    function int slot_pair(int slot);
      return (slot % 8) / 2;
    endfunction

    function int slot_group(int slot);
      return slot / 8;
    endfunction

    // Slots of one pair in order of slot number.
    function void pair_slots(int pair, ref int list[$]);
      list.delete();
      for (int group = 0; group < groups; group++) begin
        for (int half = 0; half < 2; half++) begin
          int slot;
          slot = 8 * group + 2 * pair + half;
          if (slot_exists(slot)) list.push_back(slot);
        end
      end
    endfunction

    function int last_pair();
      return (slots_per_group - 1) / 2;
    endfunction

    // Between frames every slot that has ended counts as free for the next frame.
    function bit slot_free(int slot);
      return !slot_live[slot];
    endfunction

    function int free_in_pair(int pair);
      int list[$];
      int count;
      pair_slots(pair, list);
      count = 0;
      foreach (list[i]) if (slot_free(list[i])) count++;
      return count;
    endfunction

    function int live_count();
      int count;
      count = 0;
      foreach (slot_live[s]) if (slot_live[s]) count++;
      return count;
    endfunction

    // Free slot that the next lone attempt would take on an idle block.
    function int next_fill_slot();
      int order[4];
      int list[$];
      order = '{3, 0, 1, 2};
      if (free_in_pair(3) == 0) order = '{0, 1, 2, 3};
      foreach (order[i]) begin
        pair_slots(order[i], list);
        foreach (list[j]) if (slot_free(list[j])) return list[j];
      end
      return -1;
    endfunction

    // REGISTER ACCESS
    function bit access_error(bit write, logic [15:0] address, logic [2:0] size);
      register_t kind;
      int index;
      if (size != 3'd2 || address[1:0] != 2'b00) return 1;
      kind = decode(address, index);
      if (kind == REG_NONE) return 1;
      if (kind == REG_UCODE && armed()) return 1;
      return 0;
    endfunction

    function void write(logic [15:0] address, logic [31:0] data);
      register_t kind;
      int index;
      kind = decode(address, index);
      case (kind)
        REG_CTRL: begin
          if (data[0] && !ctrl[0]) clear_slots();
          if (!data[0] && ctrl[0]) clear_slots();
          ctrl = data & 32'h3;
        end
        REG_OVERRUNS:     overruns = 0;
        REG_UCODE_SELECT: ucode_select = data[2:0];
        REG_HIST_RESTART: begin
          history_count  = 0;
          history_frozen = 0;
        end
        REG_PRED_CFG:     pred_cfg[index] = data & 32'h37;
        REG_PRED_VALUE:   pred_val[index] = data;
        REG_ANTECEDENT:   antecedent[index] = data;
        REG_ASSERT_CFG:   assert_cfg[index] = data & 32'hFFF3;
        REG_DROPS:        drops[index] = 0;
        REG_UCODE: begin
          for (int copy = 0; copy < 6; copy++) ucode[copy][index] = data;
        end
        default: ;
      endcase
    endfunction

    function logic [31:0] hist_status();
      logic [31:0] value;
      value      = '0;
      value[7:0] = (history_count == 0) ? 8'd0 : 8'((history_count - 1) % 256);
      value[8]   = history_frozen;
      value[9]   = (history_count == 0);
      return value;
    endfunction

    // Expected read data of the registers that the model fixes; TIME, STATUS and RECORD are the bench's.
    function logic [31:0] read(logic [15:0] address);
      register_t kind;
      int index;
      kind = decode(address, index);
      case (kind)
        REG_CTRL:         return ctrl;
        REG_OVERRUNS:     return 32'(overruns);
        REG_UCODE_SELECT: return {29'h0, ucode_select};
        REG_HIST_STATUS:  return hist_status();
        REG_HIST_RESTART: return '0;
        REG_CONFIG:       return 32'(groups * slots_per_group);
        REG_PRED_CFG:     return pred_cfg[index];
        REG_PRED_VALUE:   return pred_val[index];
        REG_ANTECEDENT:   return antecedent[index];
        REG_ASSERT_CFG:   return assert_cfg[index];
        REG_DROPS:        return 32'(drops[index]);
        REG_UCODE:        return (ucode_select < 6) ? ucode[ucode_select][index] : '0;
        REG_HIST: begin
          if (armed() && !history_frozen) return '0;
          return history[index / 4][32 * (index % 4) +: 32];
        end
        default:          return '0;
      endcase
    endfunction

    // PREDICATES
    function logic [31:0] predicates(logic [127:0] frame);
      logic [31:0] vector;
      for (int p = 0; p < 32; p++) begin
        logic [15:0] field;
        logic [15:0] value;
        field = frame[16 * pred_cfg[p][2:0] +: 16] & pred_val[p][15:0];
        value = pred_val[p][31:16];
        case (pred_cfg[p][5:4])
          2'd0: vector[p] = (field == value);
          2'd1: vector[p] = (field != value);
          2'd2: vector[p] = (field < value);
          default: vector[p] = (field >= value);
        endcase
      end
      return vector;
    endfunction

    function void count_drop(int assertion);
      if (drops[assertion] < 16'hFFFF) drops[assertion]++;
    endfunction

    function void count_overrun();
      if (overruns < 16'hFFFF) overruns++;
    endfunction

    // Action of one step; waits is set when the attempt stays at its PC.
    function int step_action(logic [31:0] word, logic [31:0] vector, int timer, output bit waits);
      int window;
      window = word[31:20];
      waits  = 0;
      if (vector[word[4:0]] ^ word[5]) return word[7:6];
      if (word[9:8] != WAIT) return word[9:8];
      if (window != 0 && timer + 1 >= window) return word[11:10];
      waits = 1;
      return NEXT;
    endfunction

    // A step before E+7 of the frame that placed the slot is an unconfirmed one. Pair k steps
    // at E'+2+k of the next frame E', so only a pair 0 placement's first step on a frame four
    // cycles later is affected.
    function bit step_unconfirmed(int slot, int index, int spacing);
      return slot_early_frame[slot] == index - 1 && spacing + slot_pair(slot) < 5;
    endfunction

    // Free slots of a pair at a placement in the given cycle, for the given number of attempts.
    // A slot that ended in an earlier frame is taken as free, and one that ended in this frame
    // as occupied, unless its hand-off cycle is known. Where it is not known and the slot is
    // among the first that the attempts could take, the slot map becomes unsure.
    function void free_slots(int pair, longint place_cycle, int index, int attempts, ref int list[$]);
      int all[$];
      pair_slots(pair, all);
      list.delete();
      foreach (all[i]) begin
        int slot;
        bit unknown;
        slot    = all[i];
        unknown = 0;
        if (slot_live[slot]) continue;
        if (!slot_pending[slot]) begin
          list.push_back(slot);
        end else if (slot_free_at[slot] != 0) begin
          if (slot_free_at[slot] <= place_cycle) list.push_back(slot);
        end else if (slot_end_frame[slot] != index) begin
          unknown = 1;
          list.push_back(slot);
        end else if (slot_free_early[slot] <= place_cycle) begin
          unknown = 1;
        end
        if (unknown && (slot_end_frame[slot] != index ? list.size() - 1 : list.size()) < attempts) map_sure = 0;
      end
    endfunction

    // HAND-OFF
    // Bounds the cycle in which each record of this frame leaves its slot. Within a group the
    // records go in the order of the cycle in which they can go, then failures, then slot
    // number. Every record costs the report unit at most three cycles, two when one group
    // offers alone and one more for a time word, so the work left falls by one record every
    // three cycles whatever the order.
    function void hand_off(longint cycle);
      int fresh;
      fresh = 0;
      for (int group = 0; group < groups; group++) begin
        int     members[$];
        bit     idle;
        longint first_ready;
        for (int i = 0; i < 8; i++) begin
          if (slot_new_record[8 * group + i]) members.push_back(8 * group + i);
        end
        if (members.size() == 0) continue;
        members.sort() with (slot_ready[item] * 64 + (slot_failed[item] ? 0 : 32) + item % 8);
        idle = !busy_groups[group];
        for (int i = 0; i < 8; i++) begin
          if (slot_pending[8 * group + i] && !slot_new_record[8 * group + i]) idle = 0;
        end
        first_ready = slot_ready[members[0]];
        foreach (members[m]) begin
          int     slot;
          int     ahead;
          longint earliest;
          slot  = members[m];
          ahead = 0;
          for (int other = 0; other < m; other++) begin
            if (slot_ready[members[other]] == slot_ready[slot]) ahead++;
          end
          earliest = slot_ready[slot];
          if (idle && m > 0 && earliest < first_ready + 2) earliest = first_ready + 2;
          earliest += 2 * ahead;
          slot_free_early[slot] = earliest + 1;
          slot_free_at[slot]    = (idle && m == 0) ? earliest + 1 : 0;
          slot_new_record[slot] = 0;
          fresh++;
        end
        busy_groups[group] = 1;
      end
      if (fresh > 0) begin
        if (report_done < cycle + 6) report_done = cycle + 6;
        report_done += 3 * fresh;
      end
    endfunction

    // FRAME
    // Steps every live slot in schedule order, merges equal keys, spawns and places the new
    // attempts, and writes the history. cycle is the frame's cycle E on the pins.
    function void frame(logic [127:0] data, int index, longint cycle);
      logic [31:0] vector;
      int          survivor[int];
      bit          cancelled_keys[int];
      int          order[$];
      int          list[$];
      int          rotation;
      int          free3;
      int          merged_pair[$];
      int          spacing;
      bit          any_fail;

      records.delete();
      picks.delete();
      pick_slot.delete();
      pick_merge_slot.delete();
      foreach (fail_by_pair[k]) fail_by_pair[k] = '0;
      fail_open.delete();
      any_fail = 0;
      spacing  = (cycle - last_frame_cycle > 1000) ? 1000 : int'(cycle - last_frame_cycle);
      last_frame_cycle = cycle;

      // RECORDS OF EARLIER FRAMES
      // Once the report unit has surely taken every record before E+2, every group is idle.
      if (!report_blocked && report_done <= cycle + 2) begin
        busy_groups = '0;
        foreach (slot_pending[s]) slot_pending[s] = 0;
      end
      foreach (slot_pending[s]) begin
        if (slot_pending[s] && slot_free_at[s] != 0 && slot_free_at[s] <= cycle + 3) slot_pending[s] = 0;
      end
      if (report_blocked) map_sure = 0;
      else if (!map_sure && live_count() == 0 && !(slot_pending.or())) map_sure = 1;

      // Pair 3's free slots are counted at the end of E+3, before it steps.
      free3 = free_in_pair(3);

      vector = predicates(data);

      // STEP IN SCHEDULE ORDER
      for (int pair = 0; pair < 4; pair++) begin
        pair_slots(pair, list);
        foreach (list[i]) order.push_back(list[i]);
      end

      foreach (order[i]) begin
        int          slot;
        logic [31:0] word;
        int          action;
        bit          waits;
        int          window;
        slot = order[i];
        if (!slot_live[slot]) continue;

        word   = ucode[slot_group(slot)][slot_pc[slot]];
        window = word[31:20];
        action = step_action(word, vector, slot_timer[slot], waits);

        if (waits) begin
          slot_timer[slot] = (window != 0) ? slot_timer[slot] + 1 : 0;
        end else begin
          case (action)
            NEXT: begin
              slot_pc[slot]    = (slot_pc[slot] + 1) % 256;
              slot_timer[slot] = 0;
            end
            JUMP: begin
              slot_pc[slot]    = word[19:12];
              slot_timer[slot] = 0;
            end
            default: begin
              // An unconfirmed slot offers its record only after E+7 of the frame that placed it.
              slot_ready[slot] = step_unconfirmed(slot, index, spacing) ? cycle + 4 : cycle + 2 + slot_pair(slot);
              end_attempt(slot, action == FAIL, index);
              if (action == FAIL) any_fail = 1;
            end
          endcase
        end

        if (slot_assertion[slot] == watch) begin
          $display("model: frame %0d slot %0d assertion %0d pc %0d timer %0d live %0d starts %p",
                   index, slot, watch, slot_pc[slot], slot_timer[slot], slot_live[slot], slot_starts[slot]);
        end

        // Live keys can only meet with both timers at 0. The slot that stepped first survives,
        // except that within a pair an unconfirmed step ranks after a confirmed one.
        if (slot_live[slot] && slot_timer[slot] == 0) begin
          int key;
          key = slot_assertion[slot] * 256 + slot_pc[slot];
          if (survivor.exists(key)) begin
            int keeper;
            int removed;
            keeper  = survivor[key];
            removed = slot;
            if (slot_pair(keeper) == slot_pair(slot) && step_unconfirmed(keeper, index, spacing) &&
                !step_unconfirmed(slot, index, spacing)) begin
              removed       = keeper;
              keeper        = slot;
              survivor[key] = slot;
            end
            if (slot_assertion[slot] == watch) $display("model: frame %0d slot %0d merges into slot %0d", index, removed, keeper);
            if (map_sure) begin
              exact_merges++;
            end else begin
              join_starts(keeper, removed);
              loose_merges++;
            end
            slot_known[keeper]   = slot_known[keeper] && slot_known[removed];
            slot_live[removed]   = 0;
            slot_starts[removed] = {};
          end else begin
            survivor[key] = slot;
          end
        end
      end

      if (records.size() > 0) hand_off(cycle);

      // SPAWN
      rotation = frames_since_arm % 32;
      for (int step = 0; step < 32; step++) begin
        int a;
        a = (rotation + step) % 32;
        if (assert_cfg[a][0] && ((vector & antecedent[a]) == antecedent[a])) begin
          if (picks.size() < 4) picks.push_back(a);
          else count_drop(a);
        end
      end
      frames_since_arm++;

      // FIRST STEPS OF CANCELLED PLACEMENTS
      // With frames four cycles apart, a pair 0 placement that the last frame cancels at E+7
      // has stepped at E+6. Pair 0 compares the new attempts with that step's key at E+7,
      // before the slot is cleared, so the key still merges them there. The step gives no
      // record and no failure. An attempt with the same key lives on in a later pair, as the
      // placement duplicated it, and it takes the merge.
      cancelled_keys.delete();
      if (spacing == 4) begin
        foreach (cancelled_slot[i]) begin
          logic [31:0] word;
          int          action;
          bit          waits;
          int          pc;
          word   = ucode[slot_group(cancelled_slot[i])][cancelled_pc[i]];
          action = step_action(word, vector, 0, waits);
          pc     = -1;
          if (waits) pc = (word[31:20] == 0) ? cancelled_pc[i] : -1;
          else if (action == NEXT) pc = (cancelled_pc[i] + 1) % 256;
          else if (action == JUMP) pc = word[19:12];
          if (pc >= 0) cancelled_keys[cancelled_assertion[i] * 256 + pc] = 1;
        end
      end
      cancelled_slot.delete();
      cancelled_assertion.delete();
      cancelled_pc.delete();

      // MERGE NEW ATTEMPTS
      foreach (picks[i]) begin
        int key;
        key = picks[i] * 256 + assert_cfg[picks[i]][15:8];
        pick_slot.push_back(-3);
        if (survivor.exists(key)) begin
          pick_merge_slot.push_back(survivor[key]);
          merged_pair.push_back(cancelled_keys.exists(key) ? 0 : slot_pair(survivor[key]));
        end else begin
          pick_merge_slot.push_back(-1);
          merged_pair.push_back(4);
        end
      end

      // PLACE
      // Pair k is placed at E+4+k.
      if (picks.size() > 0) begin
        int free_early;
        free_early = 0;
        for (int pair = 0; pair < 3; pair++) begin
          free_slots(pair, cycle + 4 + pair, index, 0, list);
          free_early += list.size();
        end
        if (free_early < 4 || free_early + free3 < 8) tight = 1;
      end

      for (int pair = 0; pair < 3; pair++) begin
        int waiting[$];
        int early;
        foreach (picks[i]) begin
          if (pick_slot[i] == -3 && merged_pair[i] > pair) waiting.push_back(i);
        end
        early = waiting.size() - free3;
        if (early <= 0) continue;
        free_slots(pair, cycle + 4 + pair, index, early, list);
        foreach (waiting[w]) begin
          if (w >= early || w >= list.size()) break;
          place(list[w], picks[waiting[w]], index);
          pick_slot[waiting[w]] = list[w];
        end
      end

      // PAIR 3
      begin
        int remaining;
        remaining = 0;
        foreach (picks[i]) if (pick_merge_slot[i] < 0 && pick_slot[i] == -3) remaining++;
        free_slots(3, cycle + 7, index, remaining, list);
      end
      foreach (picks[i]) begin
        if (pick_merge_slot[i] >= 0) continue;
        if (pick_slot[i] != -3) continue;
        if (list.size() > 0) begin
          place(list[0], picks[i], index);
          pick_slot[i] = list.pop_front();
        end else begin
          pick_slot[i] = -2;
          count_drop(picks[i]);
        end
      end

      // CANCEL
      // An early placement that a later pair matched is cleared only now, so its slot was
      // not free for pair 3. The live slot that it matched keeps its own start.
      foreach (picks[i]) begin
        if (pick_merge_slot[i] >= 0) begin
          if (pick_slot[i] >= 0) begin
            if (slot_pair(pick_slot[i]) == 0) begin
              cancelled_slot.push_back(pick_slot[i]);
              cancelled_assertion.push_back(picks[i]);
              cancelled_pc.push_back(slot_pc[pick_slot[i]]);
            end
            slot_live[pick_slot[i]]        = 0;
            slot_early_frame[pick_slot[i]] = -1;
            slot_starts[pick_slot[i]]      = {};
          end
          pick_slot[i] = -1;
        end
      end

      // HISTORY
      if (!history_frozen) begin
        history[history_count % 256] = data;
        history_count++;
        if (any_fail) history_frozen = 1;
      end
    endfunction

    // Queues in this array are only ever assigned whole, because push_back on an element
    // of an array of queues loses the old contents in Verilator 5.046.
    function void join_starts(int keeper, int slot);
      slot_starts[keeper] = {slot_starts[keeper], slot_starts[slot]};
    endfunction

    function void place(int slot, int assertion, int index);
      slot_live[slot]        = 1;
      slot_pending[slot]     = 0;
      slot_assertion[slot]   = assertion;
      slot_pc[slot]          = assert_cfg[assertion][15:8];
      slot_timer[slot]       = 0;
      slot_report_pass[slot] = assert_cfg[assertion][1];
      slot_starts[slot]      = '{index};
      slot_early_frame[slot] = (slot_pair(slot) < 3) ? index : -1;
      slot_known[slot]       = map_sure;
    endfunction

    function void end_attempt(int slot, bit failed, int index);
      int assertion;
      assertion       = slot_assertion[slot];
      slot_live[slot] = 0;
      if (failed || slot_report_pass[slot]) begin
        acu_record entry;
        entry           = new();
        entry.kind      = failed ? KIND_FAIL : KIND_PASS;
        entry.assertion = assertion;
        entry.starts    = slot_starts[slot];
        entry.frame     = index;
        entry.slot      = slot;
        records.push_back(entry);
        slot_pending[slot]    = 1;
        slot_new_record[slot] = 1;
        slot_end_frame[slot]  = index;
        slot_failed[slot]     = failed;
      end
      if (failed && slot_known[slot]) fail_by_pair[slot_pair(slot)][assertion] = 1;
      else if (failed) fail_open.push_back(assertion);
      slot_starts[slot] = {};
    endfunction

  endclass

endpackage
