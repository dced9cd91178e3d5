// Tracker entries of the flips that a slice runs. The operation that enters the lookup is
// compared against every entry's granule in that same cycle, and the match vector is
// registered for the decision stage. An entry is taken at the decision stage by a host-bias
// request, and it is freed once its flip has written the bias, its held list is empty and
// the operation at the decision stage did not match it.
module conflict_tracker #(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              issue_valid,
  input  logic [14:0]                       issue_granule,
  output logic [TRACKER_ENTRIES-1:0]        match,

  input  logic                              lookup_request,
  input  logic [16:0]                       lookup_granule,
  input  logic                              allocate,
  input  logic [TRACKER_ENTRIES-1:0]        release_entries,
  input  logic [TRACKER_ENTRIES-1:0]        list_nonempty,

  output logic [TRACKER_ENTRIES-1:0]        flipping,
  output logic [TRACKER_ENTRIES-1:0]        next_free,
  output logic [TRACKER_ENTRIES-1:0]        entry_load,
  output logic [TRACKER_ENTRIES-1:0][16:0]  granules,
  output logic                              entries_ok,
  output logic                              empty
);

  logic [TRACKER_ENTRIES-1:0]       valid;
  logic [TRACKER_ENTRIES-1:0]       released;
  logic [TRACKER_ENTRIES-1:0]       free_map;
  logic [TRACKER_ENTRIES-1:0]       hit;
  logic [TRACKER_ENTRIES-1:0]       free_now;
  logic [TRACKER_ENTRIES-1:0]       entry_clk;

  assign flipping = valid & ~released;
  assign empty    = ~|valid;

  // Lowest free entry
  assign free_map  = ~valid;
  assign next_free = free_map & (~free_map + 1'b1);

  // Intake rule
  // A request at the decision stage may take the entry that next_free names now, so the one
  // entering behind it needs a second free entry.
  assign entries_ok = lookup_request ? |(free_map & ~next_free) : |free_map;

  // Granule registers
  // The granule is loaded into the lowest free entry whenever a request is at the decision
  // stage, so that its clock enable does not wait for the bias bit. A load into an entry that
  // stays free is never compared, because compares are qualified by valid.
  assign entry_load = {TRACKER_ENTRIES{lookup_request}} & next_free;

  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [16:0] granule;

    always_ff @(posedge entry_clk[entry]) begin
      granule <= lookup_granule;
    end

    assign granules[entry] = granule;

    assign hit[entry] = flipping[entry] && (granule[16:2] == issue_granule);
  end

  // Match vector for the decision stage
  always_ff @(posedge clk) begin
    if (!rst_n || !issue_valid)
      match <= '0;
    else
      match <= hit;
  end

  // Entry state
  // A released entry no longer matches, so the only operation that can still hold it is the
  // one at the decision stage, whose match vector was taken before the release.
  assign free_now = valid & released & ~list_nonempty & ~match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= '0;
      released <= '0;
    end else begin
      valid    <= (valid | ({TRACKER_ENTRIES{allocate}} & next_free)) & ~free_now;
      released <= (released | release_entries) & ~free_now;
    end
  end

endmodule
