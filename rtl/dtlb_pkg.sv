// Shared types and constants of the data TLB.
package dtlb_pkg;

  // SIZES
  localparam int MAF_ENTRIES = 8;
  localparam int REPLAY_ENTRIES = 8;
  localparam int MTLB_SETS = 256;
  localparam int MTLB_WAYS = 4;
  localparam int WC_SETS = 128;
  localparam int WC_WAYS = 2;

  // PAGE SIZES
  localparam logic [1:0] SIZE_4K = 2'd0;
  localparam logic [1:0] SIZE_2M = 2'd1;
  localparam logic [1:0] SIZE_1G = 2'd2;

  // MAINTENANCE OPERATIONS
  localparam logic [3:0] OP_ALL = 4'd0;
  localparam logic [3:0] OP_VMID = 4'd1;
  localparam logic [3:0] OP_ASID = 4'd2;
  localparam logic [3:0] OP_VA = 4'd3;
  localparam logic [3:0] OP_VAA = 4'd4;
  localparam logic [3:0] OP_RVA = 4'd8;
  localparam logic [3:0] OP_RVAA = 4'd9;

  // FAULT STATUS CODES, LEVEL IN THE LOW TWO BITS
  localparam logic [5:0] FSC_TRANSLATION = 6'b000100;
  localparam logic [5:0] FSC_ACCESS_FLAG = 6'b001000;
  localparam logic [5:0] FSC_PERMISSION = 6'b001100;
  localparam logic [5:0] FSC_EXTERNAL = 6'b010100;

  // TRANSLATION ENTRY, ALSO THE MAIN-TLB WORD
  typedef struct packed {
    logic [1:0]  spare;
    logic [1:0]  parity;     // [1] data, [0] tag
    logic        s2;
    logic [1:0]  s2ap;
    logic [1:0]  ap;         // {AP[2], AP[1]}
    logic [1:0]  sh;
    logic [7:0]  attr;
    logic [35:0] ppn;
    logic        ns;
    logic        global_page;
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [35:0] vpn;
    logic [1:0]  size;
    logic        valid;
  } entry_t;

  // LOOKUP KEY
  typedef struct packed {
    logic [35:0] vpn;
    logic [15:0] asid;
    logic [15:0] vmid;
    logic        ns;
  } key_t;

  // RESULT OF A TRANSLATION, CARRIED BY REPLAYS
  typedef struct packed {
    logic        fault;
    logic [6:0]  fault_code;
    logic [35:0] ppn;
    logic [1:0]  size;
    logic [7:0]  attr;
    logic [1:0]  sh;
    logic [1:0]  ap;
    logic [1:0]  s2ap;
    logic        s2;
  } result_t;

  // MAINTENANCE MATCH REQUEST
  typedef struct packed {
    logic [3:0]  op;         // after reserved and range codes are folded
    logic [15:0] asid;
    logic [35:0] vpn;
    logic [15:0] vmid;
    logic        ns;
  } inval_t;

  // MAIN-TLB BROADCAST KINDS
  localparam logic [2:0] BC_HIT = 3'd1;          // entry found; replay entries whose key it matches go READY
  localparam logic [2:0] BC_MISS_WAIT = 3'd2;    // walk allocated or merged; same-page entries wait on maf
  localparam logic [2:0] BC_MISS_READY = 3'd3;   // merged into a finished walk; same-page entries take result
  localparam logic [2:0] BC_MISS_FULL = 3'd4;    // no walk entry free; same-page entries ask again
  localparam logic [2:0] BC_WALK_DONE = 3'd5;    // walk maf finished; entries waiting on it take result

  // MAIN-TLB RESULT BROADCAST, FROM M2 TO BOTH REPLAY QUEUES
  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    key_t        key;        // 4 KB page of the lookup, for the miss kinds
    entry_t      entry;      // for BC_HIT
    logic [2:0]  maf;        // for BC_MISS_WAIT and BC_WALK_DONE
    result_t     result;     // for BC_MISS_READY and BC_WALK_DONE
  } broadcast_t;

  // ERROR EVENT, TO THE ERROR LOG
  typedef struct packed {
    logic        valid;
    logic        multiple;   // else parity
    logic [7:0]  index;      // entry or set
    logic [3:0]  ways;
  } error_t;

  // RESULT OF A HITTING ENTRY
  function automatic result_t entry_result(input entry_t entry);
    result_t result;
    result = '0;
    result.ppn = entry.ppn;
    result.size = entry.size;
    result.attr = entry.attr;
    result.sh = entry.sh;
    result.ap = entry.ap;
    result.s2ap = entry.s2ap;
    result.s2 = entry.s2;
    return result;
  endfunction

  // SIZE MASK OVER VPN BITS
  function automatic logic [35:0] size_mask(input logic [1:0] size);
    logic [35:0] mask;
    mask = '1;
    if (size == SIZE_2M) begin
      mask[8:0] = '0;
    end
    if (size == SIZE_1G) begin
      mask[17:0] = '0;
    end
    return mask;
  endfunction

  // LOOKUP MATCH
  function automatic logic entry_matches(input entry_t entry, input key_t key);
    logic [35:0] mask;
    mask = size_mask(entry.size);
    return entry.valid
        && (entry.vmid == key.vmid)
        && (entry.ns == key.ns)
        && (entry.global_page || (entry.asid == key.asid))
        && (((entry.vpn ^ key.vpn) & mask) == '0);
  endfunction

  // OVERLAP OF TWO ENTRIES
  function automatic logic entries_overlap(input entry_t stored, input entry_t incoming);
    logic [35:0] mask;
    mask = size_mask(stored.size) & size_mask(incoming.size);
    return stored.valid
        && (stored.vmid == incoming.vmid)
        && (stored.ns == incoming.ns)
        && (stored.global_page || incoming.global_page || (stored.asid == incoming.asid))
        && (((stored.vpn ^ incoming.vpn) & mask) == '0);
  endfunction

  // MAINTENANCE MATCH
  function automatic logic entry_invalidated(input entry_t entry, input inval_t inval);
    logic [35:0] mask;
    logic        same_guest;
    mask = size_mask(entry.size);
    same_guest = (entry.vmid == inval.vmid) && (entry.ns == inval.ns);
    case (inval.op)
      OP_VMID: return entry.valid && same_guest;
      OP_ASID: return entry.valid && same_guest && !entry.global_page && (entry.asid == inval.asid);
      OP_VA: return entry.valid && same_guest && (entry.global_page || (entry.asid == inval.asid)) && (((entry.vpn ^ inval.vpn) & mask) == '0);
      OP_VAA: return entry.valid && same_guest && (((entry.vpn ^ inval.vpn) & mask) == '0);
      default: return entry.valid;
    endcase
  endfunction

  // PARITY
  function automatic logic [1:0] entry_parity(input entry_t entry);
    logic [1:0] parity;
    parity[0] = ^{entry.valid, entry.size, entry.vpn, entry.asid, entry.vmid, entry.global_page, entry.ns};
    parity[1] = ^{entry.ppn, entry.attr, entry.sh, entry.ap, entry.s2ap, entry.s2};
    return parity;
  endfunction

  // TABLE-WALK PHASES OF A MISS-ADDRESS-FILE ENTRY
  localparam logic [2:0] WALK_FREE = 3'd0;
  localparam logic [2:0] WALK_PROBE = 3'd1;     // walk-cache probe due
  localparam logic [2:0] WALK_READ = 3'd2;      // descriptor read due
  localparam logic [2:0] WALK_WAIT = 3'd3;      // probe or read in flight, or its answer buffered
  localparam logic [2:0] WALK_DONE = 3'd4;      // result held, fill not granted yet
  localparam logic [2:0] WALK_FILL = 3'd5;      // fill granted, waiting to be freed

  // TABLE-WALK CONTEXT OF A MISS-ADDRESS-FILE ENTRY
  typedef struct packed {
    logic [2:0]  phase;
    logic        stage2_walk;  // nested walk of the IPA in s1_table
    logic        leaf_found;   // stage-1 leaf read, stage 2 translates its output
    logic [1:0]  s1_level;
    logic [1:0]  s2_level;
    logic [35:0] s1_table;     // stage-1 table, then the leaf output, then the final ppn
    logic [1:0]  s1_size;
    logic        global_page;  // stage-1 nG clear
    logic [7:0]  attr;
    logic [1:0]  sh;
    logic [1:0]  ap;
    logic [1:0]  s2ap;
    logic        s2;
    logic [1:0]  size;
    logic        fault;
    logic [6:0]  fault_code;
  } walk_t;

  // DESCRIPTOR OR WALK-CACHE ANSWER HELD BY A MISS-ADDRESS-FILE ENTRY
  typedef struct packed {
    logic        probe;        // walk-cache probe result, else descriptor
    logic        hit;
    logic        error;        // external abort on the read
    logic [47:0] data;         // descriptor, or next table in [47:12] on a hit
  } walk_buffer_t;

  // WALK-CACHE KEY
  typedef struct packed {
    logic [1:0]  level;
    logic        stage2;
    logic        ns;
    logic [15:0] vmid;
    logic [15:0] asid;         // 0 for stage 2
    logic [35:0] page;         // VA[47:12] or IPA[47:12]
  } wc_key_t;

  // MAIN-TLB WORD OF AN ENTRY
  // The word holds every field but the top spare bits, which are written 0 and read back as 0.
  function automatic logic [127:0] entry_word(input entry_t entry);
    return 128'(entry);
  endfunction

  function automatic entry_t word_entry(input logic [127:0] word);
    return entry_t'($bits(entry_t)'(word));
  endfunction

endpackage
