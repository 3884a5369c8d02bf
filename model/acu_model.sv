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

  // One expected pass or fail record. Merged attempts leave several acceptable start frames.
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
    bit slot_live[48];
    bit slot_pending[48];
    int slot_assertion[48];
    int slot_pc[48];
    int slot_timer[48];
    int slot_starts[48][$];

    // HISTORY
    logic [127:0] history[256];
    int           history_count;
    bit           history_frozen;

    // RESULTS OF THE LAST FRAME
    acu_record   records[$];
    logic [31:0] fail_by_pair[4];
    int          picks[$];
    int          pick_slot[$];         // slot placed, -1 merged, -2 dropped
    int          pick_merge_slot[$];   // survivor that a merged pick joined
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

    function void clear_slots();
      foreach (slot_live[s]) begin
        slot_live[s]    = 0;
        slot_pending[s] = 0;
        slot_starts[s]  = {};
      end
      frames_since_arm = 0;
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

    function int free_in_pair(int pair);
      int list[$];
      int count;
      pair_slots(pair, list);
      count = 0;
      foreach (list[i]) if (!slot_live[list[i]] && !slot_pending[list[i]]) count++;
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
        foreach (list[j]) if (!slot_live[list[j]] && !slot_pending[list[j]]) return list[j];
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
        REG_UCODE:        return ucode[ucode_select][index];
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

    // FRAME
    // Steps every live slot in schedule order, merges equal keys, spawns and places the new
    // attempts, and writes the history. Ended slots are taken to hand on their records
    // before the next frame, which holds while the record FIFO drains.
    function void frame(logic [127:0] data, int index);
      logic [31:0] vector;
      int          survivor[int];
      int          order[$];
      int          list[$];
      int          rotation;
      int          free3;
      int          merged_pair[$];
      bit          any_fail;

      records.delete();
      picks.delete();
      pick_slot.delete();
      pick_merge_slot.delete();
      foreach (fail_by_pair[k]) fail_by_pair[k] = '0;
      any_fail = 0;

      foreach (slot_pending[s]) slot_pending[s] = 0;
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
        bit          condition;
        bit          waits;
        int          window;
        slot = order[i];
        if (!slot_live[slot]) continue;

        word      = ucode[slot_group(slot)][slot_pc[slot]];
        window    = word[31:20];
        condition = vector[word[4:0]] ^ word[5];
        waits     = 0;
        if (condition) begin
          action = word[7:6];
        end else if (word[9:8] != WAIT) begin
          action = word[9:8];
        end else if (window != 0 && slot_timer[slot] + 1 >= window) begin
          action = word[11:10];
        end else begin
          waits  = 1;
          action = NEXT;
        end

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
              end_attempt(slot, action == FAIL, index);
              if (action == FAIL) any_fail = 1;
            end
          endcase
        end

        if (slot_assertion[slot] == watch) begin
          $display("model: frame %0d slot %0d assertion %0d pc %0d timer %0d live %0d starts %p",
                   index, slot, watch, slot_pc[slot], slot_timer[slot], slot_live[slot], slot_starts[slot]);
        end

        // Live keys can only meet with both timers at 0.
        if (slot_live[slot] && slot_timer[slot] == 0) begin
          int key;
          key = slot_assertion[slot] * 256 + slot_pc[slot];
          if (survivor.exists(key)) begin
            int keeper;
            keeper = survivor[key];
            if (slot_assertion[slot] == watch) $display("model: frame %0d slot %0d merges into slot %0d", index, slot, keeper);
            join_starts(keeper, slot);
            slot_live[slot] = 0;
          end else begin
            survivor[key] = slot;
          end
        end
      end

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

      // MERGE NEW ATTEMPTS
      foreach (picks[i]) begin
        int key;
        key = picks[i] * 256 + assert_cfg[picks[i]][15:8];
        pick_slot.push_back(-3);
        if (survivor.exists(key)) begin
          pick_merge_slot.push_back(survivor[key]);
          merged_pair.push_back(slot_pair(survivor[key]));
        end else begin
          pick_merge_slot.push_back(-1);
          merged_pair.push_back(4);
        end
      end

      // PLACE
      if (picks.size() > 0) begin
        int free_early;
        free_early = free_in_pair(0) + free_in_pair(1) + free_in_pair(2);
        if (free_early < 4 || free_early + free_in_pair(3) < 8) tight = 1;
      end

      for (int pair = 0; pair < 3; pair++) begin
        int waiting[$];
        int early;
        pair_slots(pair, list);
        foreach (picks[i]) begin
          if (pick_slot[i] == -3 && merged_pair[i] > pair) waiting.push_back(i);
        end
        early = waiting.size() - free3;
        foreach (waiting[w]) begin
          if (w >= early) break;
          foreach (list[j]) begin
            int slot;
            slot = list[j];
            if (!slot_live[slot] && !slot_pending[slot]) begin
              place(slot, picks[waiting[w]], index);
              pick_slot[waiting[w]] = slot;
              break;
            end
          end
        end
      end

      // PAIR 3
      pair_slots(3, list);
      foreach (picks[i]) begin
        if (pick_merge_slot[i] >= 0) continue;
        if (pick_slot[i] != -3) continue;
        foreach (list[j]) begin
          int slot;
          slot = list[j];
          if (!slot_live[slot] && !slot_pending[slot]) begin
            place(slot, picks[i], index);
            pick_slot[i] = slot;
            break;
          end
        end
        if (pick_slot[i] == -3) begin
          pick_slot[i] = -2;
          count_drop(picks[i]);
        end
      end

      // CANCEL AND MERGE
      // An early placement that a later pair matched is cleared only now, so its slot was
      // not free for pair 3.
      foreach (picks[i]) begin
        if (pick_merge_slot[i] >= 0) begin
          int keeper;
          keeper = pick_merge_slot[i];
          if (pick_slot[i] >= 0) begin
            slot_live[pick_slot[i]]   = 0;
            slot_starts[pick_slot[i]] = {};
          end
          slot_starts[keeper] = {slot_starts[keeper], index};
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
      slot_starts[slot]   = {};
    endfunction

    function void place(int slot, int assertion, int index);
      slot_live[slot]      = 1;
      slot_assertion[slot] = assertion;
      slot_pc[slot]        = assert_cfg[assertion][15:8];
      slot_timer[slot]     = 0;
      slot_starts[slot]    = '{index};
    endfunction

    function void end_attempt(int slot, bit failed, int index);
      int assertion;
      assertion       = slot_assertion[slot];
      slot_live[slot] = 0;
      if (failed || assert_cfg[assertion][1]) begin
        acu_record entry;
        entry           = new();
        entry.kind      = failed ? KIND_FAIL : KIND_PASS;
        entry.assertion = assertion;
        entry.starts    = slot_starts[slot];
        entry.frame     = index;
        entry.slot      = slot;
        records.push_back(entry);
        slot_pending[slot] = 1;
      end
      if (failed) fail_by_pair[slot_pair(slot)][assertion] = 1;
      slot_starts[slot] = {};
    endfunction

  endclass

endpackage
