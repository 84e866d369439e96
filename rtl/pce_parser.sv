// Parser: turns each group's lane results into a closed match, a literal run
// and an opened match. We keep every quantity that feeds the loop relative to
// the base of the group being parsed and as a thermometer code, so the loop
// from lane results to the next state has no adder in it: the open match's
// end, the next uncovered position and the lane ends are all within 16 of the
// base. After a page's last group one extra event carries the end of page and
// a match opened in that group.
module pce_parser
  import pce_pkg::*;
#(
  parameter int unsigned L = MATCH_LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 flush,

  // group from the finder
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [12:0]          in_base,
  input  logic [L-1:0]         in_exists,
  input  logic [L-1:0][3:0]    in_len,
  input  logic [L-1:0][11:0]   in_dist,
  input  logic [L-1:0][7:0]    in_byte,

  // event to the token formatter
  output logic                 ev_valid,
  output logic                 ev_end,
  output logic                 ev_match,
  output logic [11:0]          ev_dist,
  output logic [11:0]          ev_span,
  output logic [3:0]           ev_reach,
  output logic [L-1:0]         ev_lit,
  output logic [L-1:0][7:0]    ev_byte
);

  // thermometer width: lane ends reach at most L + 7 past the base
  localparam int unsigned TW = 16;
  // relative end and uncovered position stay within 7 of the next base
  localparam int unsigned SW = 8;

  // parser state
  logic              open_q;
  logic [11:0]       dist_q;
  logic [11:0]       back_q;
  logic [11:0]       limit_q;
  logic [16:0]       limit_therm_q;
  logic [SW-1:1]     end_q;
  logic [SW-1:1]     uncovered_q;
  logic              tail_q;
  logic              tail_match_q;
  logic [11:0]       tail_dist_q;
  logic [3:0]        tail_len_q;

  // state as seen by this group
  logic              open_now;
  logic [TW-1:0]     end_therm;
  logic [TW-1:0]     uncovered_therm;

  always_comb begin
    open_now = open_q & ~in_first;
    end_therm = '0;
    uncovered_therm = '0;
    end_therm[0] = 1'b1;
    uncovered_therm[0] = 1'b1;
    for (int k = 1; k < SW; k++) begin
      end_therm[k] = end_q[k];
      uncovered_therm[k] = uncovered_q[k] & ~in_first;
    end
  end

  // lane ends relative to the base
  logic [L-1:0][TW-1:0] lane_end;

  always_comb begin
    for (int i = 0; i < L; i++) begin
      for (int k = 0; k < TW; k++) begin
        if (k <= i)
          lane_end[i][k] = 1'b1;
        else
          lane_end[i][k] = ({1'b0, in_len[i]} >= 5'(k - i));
      end
    end
  end

  // existing lanes and the group's length
  logic [L:0] size_is;

  always_comb begin
    size_is = '0;
    for (int n = 1; n <= L; n++) begin
      if (n == L)
        size_is[n] = in_exists[n-1];
      else
        size_is[n] = in_exists[n-1] & ~in_exists[n];
    end
  end

  // page end and match limit, whichever comes first
  logic [TW:0] page_room;
  logic [TW:0] limit_room;
  logic [TW:0] cap_therm;
  logic [TW-1:0] cap_is;

  always_comb begin
    for (int k = 0; k <= TW; k++) begin
      page_room[k] = ({1'b0, in_base} <= 14'(PAGE_BYTES - k));
      limit_room[k] = limit_therm_q[k];
      cap_therm[k] = page_room[k] & limit_room[k];
    end
    for (int k = 0; k < TW; k++)
      cap_is[k] = cap_therm[k] & ~cap_therm[k+1];
  end

  // step 1: extend the open match
  logic [L-1:0]  hit;
  logic [TW-1:0] reach_therm;
  logic [TW-1:0] closed_therm;
  logic          reach_cap;
  logic          reach_out;
  logic          close;

  always_comb begin
    for (int i = 0; i < L; i++)
      hit[i] = open_now & in_exists[i] & lane_end[i][i+1] & (in_dist[i] == dist_q) & end_therm[i];
    for (int k = 0; k < TW; k++) begin
      reach_therm[k] = end_therm[k];
      for (int i = 0; i < L; i++)
        reach_therm[k] = reach_therm[k] | (hit[i] & lane_end[i][k]);
      closed_therm[k] = reach_therm[k] & cap_therm[k];
    end
    reach_cap = |(reach_therm & cap_is);
    // a short last group is closed by the page end, so L serves as its size
    reach_out = reach_therm[L];
    close = open_now & (reach_cap | ~reach_out);
  end

  // step 2: literals and a new match from the uncovered position. We scan
  // both possible starts, the stored one and the end of a match closing now,
  // so that the close decision only picks a result at the end of the loop.
  logic [1:0][TW-1:0] scan_start;
  logic [1:0][L-1:0]  scan_eligible;
  logic [1:0][L-1:0]  scan_candidate;
  logic [L-1:0]       eligible;
  logic [L-1:0]       candidate;
  logic [L-1:0]       pick;
  logic [L-1:0]       literal;
  logic               opens;

  always_comb begin
    scan_start[0] = uncovered_therm;
    scan_start[1] = closed_therm;
    for (int a = 0; a < 2; a++)
      for (int i = 0; i < L; i++) begin
        scan_eligible[a][i] = in_exists[i] & ~scan_start[a][i+1];
        scan_candidate[a][i] = scan_eligible[a][i] & lane_end[i][i+MIN_MATCH] & |(lane_end[i][L:0] & size_is);
      end
    if (!open_now) begin
      eligible = scan_eligible[0];
      candidate = scan_candidate[0];
    end else if (close) begin
      eligible = scan_eligible[1];
      candidate = scan_candidate[1];
    end else begin
      eligible = '0;
      candidate = '0;
    end
    pick = candidate & ~(candidate - 1'b1);
    opens = |candidate;
    for (int i = 0; i < L; i++)
      literal[i] = eligible[i] & ~|(candidate & L'((1 << (i + 1)) - 1));
  end

  // opened match
  logic [11:0]   pick_dist;
  logic [3:0]    pick_len;
  logic [SW-1:1] pick_end;
  logic [11:0]   pick_back;
  logic [11:0]   pick_limit;

  always_comb begin
    pick_dist = '0;
    pick_len = '0;
    pick_end = '0;
    pick_back = '0;
    pick_limit = '0;
    for (int i = 0; i < L; i++) begin
      if (pick[i]) begin
        pick_dist = pick_dist | in_dist[i];
        pick_len = pick_len | in_len[i];
        pick_back = pick_back | 12'(L - i);
        pick_limit = pick_limit | 12'(i + MAX_MATCH - L);
        for (int k = 1; k < SW; k++)
          pick_end[k] = pick_end[k] | lane_end[i][k+L];
      end
    end
  end

  // reach of a closed match, binary
  logic [3:0] closed_reach;

  always_comb begin
    closed_reach = '0;
    for (int k = 1; k < TW; k++)
      if (closed_therm[k])
        closed_reach = 4'(k);
  end

  // match limit a group ahead, as a thermometer
  logic [16:0] limit_ahead;

  always_comb begin
    for (int k = 0; k <= 16; k++)
      limit_ahead[k] = (limit_q >= 12'(k + L));
  end

  // next state
  logic group;
  logic tail;

  assign group = advance & in_valid;
  assign tail = advance & tail_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      open_q <= 1'b0;
      dist_q <= '0;
      back_q <= '0;
      limit_q <= '0;
      limit_therm_q <= '0;
      end_q <= '0;
      uncovered_q <= '0;
      tail_q <= 1'b0;
      tail_match_q <= 1'b0;
      tail_dist_q <= '0;
      tail_len_q <= '0;
    end else begin
      if (tail)
        tail_q <= 1'b0;
      if (group) begin
        for (int k = 1; k < SW; k++)
          uncovered_q[k] <= open_now ? closed_therm[k+L] : uncovered_therm[k+L];
        if (open_now && !close) begin
          back_q <= back_q + 12'(L);
          limit_q <= limit_q - 12'(L);
          limit_therm_q <= limit_ahead;
          for (int k = 1; k < SW; k++)
            end_q[k] <= reach_therm[k+L];
        end else begin
          open_q <= opens & ~in_last;
          dist_q <= pick_dist;
          back_q <= pick_back;
          limit_q <= pick_limit;
          limit_therm_q <= '1;
          end_q <= pick_end;
        end
        if (in_last) begin
          tail_q <= 1'b1;
          tail_match_q <= opens;
          tail_dist_q <= pick_dist;
          tail_len_q <= pick_len;
        end
      end
    end
  end

  // event register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ev_valid <= 1'b0;
      ev_end <= 1'b0;
      ev_match <= 1'b0;
      ev_lit <= '0;
    end else if (advance) begin
      ev_valid <= group | tail_q;
      ev_end <= tail_q;
      if (tail_q) begin
        ev_match <= tail_match_q;
        ev_lit <= '0;
      end else begin
        ev_match <= group & open_now & close;
        ev_lit <= group ? literal : '0;
      end
    end
  end

  // The event's match fields are read only with ev_match, and its bytes only
  // with their ev_lit bits, so the flush leaves them as they are.
  always_ff @(posedge clk)
    if (advance) begin
      ev_byte <= in_byte;
      if (tail_q) begin
        ev_dist <= tail_dist_q;
        ev_span <= 12'(tail_len_q);
        ev_reach <= '0;
      end else begin
        ev_dist <= dist_q;
        ev_span <= back_q;
        ev_reach <= closed_reach;
      end
    end

  // the end-of-page event needs a cycle without a group
  logic checks_on;
  pce_check_enable u_checks (.clk(clk), .rst_n(rst_n), .checks_on(checks_on));

  tail_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(tail_q && advance && in_valid));

endmodule
