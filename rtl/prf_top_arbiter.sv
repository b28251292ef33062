// Request register and read arbiter.
// Requests registered at the end of R are arbitrated in R+1: each bank grants its two oldest
// groups of equal tags, a group ranking by its oldest member, and every other valid request
// is replayed. Equal ages go by the bank's tie order of the six slots, in which a slot granted
// at age 15 moves behind the others. For depth the groups are never built: request j outranks
// i's group when j is older than every member of it, and i is refused when two other tags of
// its bank hold such a request, so every matrix is pairwise and built in parallel. The older
// granted group of a bank reads copy 0 and the other copy 1.
module prf_top_arbiter
  import prf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          ready,
  input  logic                          refuse,
  input  logic [NUM_REQ-1:0]            req_valid,
  input  logic [NUM_REQ*TAG_W-1:0]      req_tag,
  input  logic [NUM_REQ*AGE_W-1:0]      req_age,
  output logic [NUM_REQ-1:0]            replay,
  output logic                          bank_conflict,
  output logic [NUM_RD_PORTS-1:0]       rd_en_next,
  output logic [NUM_RD_PORTS*ROW_W-1:0] rd_addr_next,
  output logic [NUM_REQ*TAG_W-1:0]      select_tag,
  output logic [NUM_REQ*2-1:0]          select_port
);

  logic [NUM_REQ-1:0]                valid_q;
  logic [NUM_REQ-1:0][TAG_W-1:0]     tag_q;
  logic [NUM_REQ-1:0][AGE_W-1:0]     age_q;

  logic [NUM_REQ-1:0][NUM_REQ-1:0]   same_tag;
  logic [NUM_REQ-1:0][NUM_REQ-1:0]   same_bank;
  logic [NUM_REQ-1:0][NUM_REQ-1:0]   ahead;
  logic [NUM_REQ-1:0][NUM_REQ-1:0]   older;
  logic [1:0][NUM_REQ-1:0]           served;
  // Tie order of each bank: bit P(j,i) = j*(2*NUM_REQ-j-1)/2 + i-j-1 of each pair j < i is high
  // while j goes before i
  logic [1:0][NUM_REQ*(NUM_REQ-1)/2-1:0] tie_q;
  logic [NUM_REQ-1:0]                top_age;
  logic                              tie_en;
  logic                              tie_clk;
  logic [NUM_REQ-1:0][NUM_REQ-1:0]   outranks;
  logic [NUM_REQ-1:0]                oldest;
  logic [NUM_REQ-1:0]                behind_one;
  logic [NUM_REQ-1:0]                behind_two;
  logic [NUM_REQ-1:0]                grant;
  logic [NUM_REQ-1:0][1:0]           port;
  logic [1:0]                        bank_used;
  logic [1:0]                        bank_two_tags;
  logic [NUM_RD_PORTS-1:0][NUM_REQ-1:0] pick;
  logic [NUM_RD_PORTS-1:0][ROW_W-1:0]   port_row;

  logic [NUM_REQ-1:0][TAG_W-1:0]     tag_r2_q;
  logic [NUM_REQ-1:0][1:0]           port_r2_q;
  logic [NUM_REQ-1:0][TAG_W-1:0]     tag_r3_q;
  logic [NUM_REQ-1:0][1:0]           port_r3_q;

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= req_valid & {NUM_REQ{ready}};
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= req_tag;
    age_q <= req_age;
  end

  // Pairwise matrices, element [j][i] compares request j with request i
  always_comb begin
    for (int j = 0; j < NUM_REQ; j++) begin
      for (int i = 0; i < NUM_REQ; i++) begin
        same_tag[j][i] = valid_q[j] & valid_q[i] & (tag_q[j] == tag_q[i]);
        same_bank[j][i] = valid_q[j] & valid_q[i] & (tag_q[j][0] == tag_q[i][0]);
        // Only pairs of one bank are ever compared, so the higher slot's bank picks the order
        if (j < i) begin
          ahead[j][i] = tie_q[tag_q[i][0]][j * (2 * NUM_REQ - j - 1) / 2 + i - j - 1];
        end else if (j > i) begin
          ahead[j][i] = ~tie_q[tag_q[j][0]][i * (2 * NUM_REQ - i - 1) / 2 + j - i - 1];
        end else begin
          ahead[j][i] = 1'b0;
        end
        older[j][i] = (age_q[j] > age_q[i]) | ((age_q[j] == age_q[i]) & ahead[j][i]);
      end
    end
  end

  // Request j outranks i's group: same bank, and older than every member of that group. A
  // member of the group itself never does, because no request is older than itself.
  always_comb begin
    for (int j = 0; j < NUM_REQ; j++) begin
      for (int i = 0; i < NUM_REQ; i++) begin
        outranks[j][i] = same_bank[j][i];
        for (int m = 0; m < NUM_REQ; m++) begin
          outranks[j][i] = outranks[j][i] & (~same_tag[m][i] | older[j][m]);
        end
      end
    end
  end

  // Older groups ahead of each request: at least one, and at least two of different tags
  always_comb begin
    for (int i = 0; i < NUM_REQ; i++) begin
      oldest[i] = valid_q[i];
      behind_one[i] = 1'b0;
      behind_two[i] = 1'b0;
      for (int j = 0; j < NUM_REQ; j++) begin
        oldest[i] = oldest[i] & ~(same_bank[j][i] & older[j][i]);
        behind_one[i] = behind_one[i] | outranks[j][i];
        for (int k = j + 1; k < NUM_REQ; k++) begin
          behind_two[i] = behind_two[i] | (outranks[j][i] & outranks[k][i] & ~same_tag[j][k]);
        end
      end
    end
  end

  // Grant, and the copy that each request reads: port = 2*bank + copy
  always_comb begin
    for (int i = 0; i < NUM_REQ; i++) begin
      grant[i] = valid_q[i] & ~behind_two[i];
      port[i] = {tag_q[i][0], behind_one[i]};
    end
  end

  // Tie orders, moved at the end of R+1: of each pair, the slot granted alone at age 15 in the
  // bank goes behind. Grants below 15 and in the other bank move nothing, so the requests that
  // a scheduler sends into a slot between a replayed request's issues leave its place alone.
  // A cycle with a refusal grants nothing.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < NUM_REQ; i++) begin
        served[b][i] = grant[i] & ~refuse & top_age[i] & (tag_q[i][0] == 1'(b));
      end
    end
  end

  // Only a request at age 15 can move an order, so the orders' clock runs in the cycles that
  // hold one, and in reset
  always_comb begin
    for (int i = 0; i < NUM_REQ; i++) begin
      top_age[i] = valid_q[i] & (&age_q[i]);
    end
  end

  assign tie_en = ~rst_n | (|top_age);

  prf_clock_gate u_tie_gate (
    .clk     (clk),
    .en      (tie_en),
    .test_en (scan_en),
    .gclk    (tie_clk)
  );

  always_ff @(posedge tie_clk) begin
    if (!rst_n) begin
      tie_q <= '1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int j = 0; j < NUM_REQ; j++) begin
          for (int i = j + 1; i < NUM_REQ; i++) begin
            if (served[b][j] != served[b][i]) begin
              tie_q[b][j * (2 * NUM_REQ - j - 1) / 2 + i - j - 1] <= served[b][i];
            end
          end
        end
      end
    end
  end

  // Read ports. Copy 0 of a bank reads the oldest request of the bank, and copy 1 the group
  // with exactly one group ahead; every member of that group has the same row. The enables
  // need only the bank's requests: copy 1 is used when the bank holds two different tags.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_used[b] = 1'b0;
      bank_two_tags[b] = 1'b0;
      for (int i = 0; i < NUM_REQ; i++) begin
        bank_used[b] = bank_used[b] | (valid_q[i] & (tag_q[i][0] == 1'(b)));
        for (int j = i + 1; j < NUM_REQ; j++) begin
          bank_two_tags[b] = bank_two_tags[b] | (same_bank[j][i] & ~same_tag[j][i] & (tag_q[i][0] == 1'(b)));
        end
      end
    end

    for (int p = 0; p < NUM_RD_PORTS; p++) begin
      port_row[p] = '0;
      for (int i = 0; i < NUM_REQ; i++) begin
        if (p % 2 == 0) begin
          pick[p][i] = oldest[i] & (tag_q[i][0] == 1'(p / 2));
        end else begin
          pick[p][i] = grant[i] & behind_one[i] & (tag_q[i][0] == 1'(p / 2));
        end
        port_row[p] = port_row[p] | (tag_q[i][TAG_W-1:1] & {ROW_W{pick[p][i]}});
      end
    end

    rd_en_next = {bank_two_tags[1], bank_used[1], bank_two_tags[0], bank_used[0]} & {NUM_RD_PORTS{~refuse}};
  end

  assign rd_addr_next = port_row;

  // Replay and conflict, registered at the end of R+1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay <= '0;
      bank_conflict <= 1'b0;
    end else begin
      replay <= valid_q & (~grant | {NUM_REQ{refuse}});
      bank_conflict <= |behind_two;
    end
  end

  // Tag and read port of each request, carried to R+3 for the bypass selects
  always_ff @(posedge clk) begin
    tag_r2_q <= tag_q;
    port_r2_q <= port;
    tag_r3_q <= tag_r2_q;
    port_r3_q <= port_r2_q;
  end

  assign select_tag = tag_r3_q;
  assign select_port = port_r3_q;

endmodule
