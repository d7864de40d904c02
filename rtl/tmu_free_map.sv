// Free-entry map

module tmu_free_map
  import tmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    take,
  input  logic                    release_valid,
  input  logic [POINTER_BITS-1:0] release_index,
  output logic [POINTER_BITS-1:0] candidate,
  output logic                    candidate_valid
);

  localparam int GROUPS = 32;
  localparam int GROUP_BITS = ENTRIES / GROUPS;

  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] search;
  logic [GROUPS-1:0] candidate_group;
  logic [GROUP_BITS-1:0] candidate_bit;
  logic [GROUPS-1:0] release_group;
  logic [GROUP_BITS-1:0] release_bit;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0][4:0] group_low;
  logic search_any;
  logic [POINTER_BITS-1:0] search_index;
  logic release_lower;
  logic freeing;
  logic [POINTER_BITS-1:0] freeing_index;

  // find the lowest set bit of a word with a tree of 2:1 picks
  function automatic logic [5:0] lowest_set(input logic [31:0] bits);
    logic [31:0] any;
    logic [31:0][4:0] index;
    any = bits;
    index = '0;
    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < (16 >> level); node++) begin
        index[node] = any[2 * node] ? index[2 * node] : (index[2 * node + 1] | 5'(1 << level));
        any[node] = any[2 * node] | any[2 * node + 1];
      end
    end
    return {any[0], index[0]};
  endfunction

  // predecode candidate
  always_comb begin
    candidate_group = GROUPS'(1) << candidate[POINTER_BITS-1:5];
    candidate_bit = GROUP_BITS'(1) << candidate[4:0];
  end

  // The released entry is registered as predecoded words, because its
  // decode would otherwise add to the search path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeing <= 1'b0;
      release_group <= '0;
    end else begin
      freeing <= release_valid;
      release_group <= {GROUPS{release_valid}} & (GROUPS'(1) << release_index[POINTER_BITS-1:5]);
    end
  end

  always_ff @(posedge clk) begin
    freeing_index <= release_index;
    release_bit <= GROUP_BITS'(1) << release_index[4:0];
  end

  // The search runs on the map without the current candidate, as if it were
  // taken, so the next candidate is ready when it is.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < GROUP_BITS; b++) begin
        search[g * GROUP_BITS + b] = (free[g * GROUP_BITS + b] & ~(candidate_group[g] & candidate_bit[b])) | (release_group[g] & release_bit[b]);
      end
    end
  end

  // search each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      {group_any[g], group_low[g]} = lowest_set(search[g * GROUP_BITS +: GROUP_BITS]);
    end
  end

  // search across groups
  always_comb begin
    logic [GROUPS-1:0] any;
    logic [GROUPS-1:0][POINTER_BITS-1:0] index;
    any = group_any;
    for (int g = 0; g < GROUPS; g++) begin
      index[g] = {5'(g), group_low[g]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < (16 >> level); node++) begin
        index[node] = any[2 * node] ? index[2 * node] : index[2 * node + 1];
        any[node] = any[2 * node] | any[2 * node + 1];
      end
    end
    search_any = any[0];
    search_index = index[0];
  end

  // compare a release with an untaken candidate
  assign release_lower = freeing & (~candidate_valid | (freeing_index < candidate));

  // Update the map a group at a time. Only the candidate's group and the
  // released entry's group can change, so each group loads under its own
  // enable, and synthesis gives the other groups a stopped clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (candidate_group[g] | release_group[g]) begin
          for (int b = 0; b < GROUP_BITS; b++) begin
            free[g * GROUP_BITS + b] <= (free[g * GROUP_BITS + b] & ~(take & candidate_group[g] & candidate_bit[b])) | (release_group[g] & release_bit[b]);
          end
        end
      end
    end
  end

  // The candidate is always the lowest free entry. Without a take, only a
  // released entry can undercut it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
      candidate_valid <= 1'b1;
    end else if (take) begin
      candidate <= search_index;
      candidate_valid <= search_any;
    end else if (release_lower) begin
      candidate <= freeing_index;
      candidate_valid <= 1'b1;
    end
  end

  // Checks start at the first reset, since the state before it is arbitrary.
  // The flag is set in a plain always block, because its initial value is a
  // second writer that an always_ff block does not allow.
  logic checking;

  initial begin
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // check the map invariants
  take_free : assert property (@(posedge clk) disable iff (!rst_n || !checking) take |-> candidate_valid && free[candidate]);
  release_used : assert property (@(posedge clk) disable iff (!rst_n || !checking) freeing |-> !free[freeing_index]);
  candidate_free : assert property (@(posedge clk) disable iff (!rst_n || !checking) candidate_valid |-> free[candidate]);
  candidate_lowest : assert property (@(posedge clk) disable iff (!rst_n || !checking) candidate_valid |-> (free & ~({ENTRIES{1'b1}} << candidate)) == '0);
  empty_map : assert property (@(posedge clk) disable iff (!rst_n || !checking) !candidate_valid |-> free == '0);

endmodule
