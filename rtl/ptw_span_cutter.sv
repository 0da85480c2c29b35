// Span cutter

module ptw_span_cutter (
  input  logic [47:0] address,
  input  logic [47:0] run_end,
  input  logic cut_2m,
  input  logic end_in_4k,
  input  logic end_in_2m,

  output logic reach_end,
  output logic [15:0] length,
  output logic [47:0] next_address,
  output logic next_end_in_4k
);

  logic [35:0] next_page_4k;
  logic [26:0] next_page_2m;
  logic [4:0] pages_left;
  logic [15:0] tail_length;
  logic [15:0] boundary_length;

  // The flags that tell whether the run ends in this page come from flops, set a span ahead
  assign reach_end = cut_2m ? end_in_2m : end_in_4k;

  // next page boundary
  assign next_page_4k = address[47:12] + 36'd1;
  assign next_page_2m = address[47:21] + 27'd1;
  assign next_address = cut_2m ? {next_page_2m, 21'd0} : {next_page_4k, 12'd0};

  // Find whether the run ends in the page of the next span
  // A run covers at most 17 pages of 4 KB, and five bits of the page numbers count the pages left. After a 2 MB
  // span the next span starts at the 2 MB boundary, in the page that holds the run end only when that end lies
  // in the first 4 KB past the boundary.
  assign pages_left = run_end[16:12] - address[16:12];
  assign next_end_in_4k = cut_2m ? (run_end[20:12] == 9'd0) : (pages_left == 5'd1);

  // Take the length from the run end or the boundary; a run holds at most 64 KB, so 16 bits suffice
  assign tail_length = run_end[15:0] - address[15:0];
  assign boundary_length = cut_2m ? ~address[15:0] : {4'd0, ~address[11:0]};
  assign length = reach_end ? tail_length : boundary_length;

endmodule
