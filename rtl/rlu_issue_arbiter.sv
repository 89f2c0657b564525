// Issue arbiter

module rlu_issue_arbiter
  import rlu_pkg::*;
#(
  parameter int SEQ_BITS = 6
) (
  input  logic [SLICES-1:0]               candidate_valid,
  input  logic [SLICES-1:0]               candidate_port,
  input  logic [SLICES-1:0]               candidate_bypass,
  input  logic [SLICES-1:0][SEQ_BITS-1:0] candidate_seq,
  input  logic [SLICES-1:0]               table_issue,
  output logic [SLICES-1:0]               issue,
  output logic [SLICES-1:0]               lane,

  // Stored heads, for the queues' room
  input  logic [SLICES-1:0]               head_port,
  output logic [SLICES-1:0]               head_issue
);

  // A table access takes its slice's slot
  logic [SLICES-1:0] eligible;

  assign eligible = candidate_valid & ~table_issue;

  // Compare ages
  // A landing head offered past an empty queue is younger than every queued
  // word of its port, so only queued words need their sequence numbers
  // compared, and those come straight from flops. Fewer than half the
  // sequence space is ever waiting, so the sign of the wrapped difference
  // tells which of two queued words of one port is older.
  logic [SLICES-1:0][SLICES-1:0] older;

  always_comb begin
    older = '0;
    for (int first = 0; first < SLICES; first++) begin
      for (int second = first + 1; second < SLICES; second++) begin
        logic [SEQ_BITS-1:0] difference;
        difference = candidate_seq[first] - candidate_seq[second];
        if (candidate_bypass[second]) begin
          older[first][second] = 1'b1;
          older[second][first] = 1'b0;
        end else if (candidate_bypass[first]) begin
          older[first][second] = 1'b0;
          older[second][first] = 1'b1;
        end else begin
          older[first][second] = difference[SEQ_BITS-1];
          older[second][first] = ~difference[SEQ_BITS-1];
        end
      end
    end
  end

  // Issue the two oldest of each port, the oldest on lane 0
  logic [SLICES-1:0][SLICES-1:0] ahead;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int other = 0; other < SLICES; other++) begin
        ahead[slice][other] = (other != slice)
                            && eligible[other]
                            && (candidate_port[other] == candidate_port[slice])
                            && older[other][slice];
      end
      issue[slice] = eligible[slice] && ((ahead[slice] & (ahead[slice] - 1'b1)) == '0);
      lane[slice] = ahead[slice] != '0;
    end
  end

  // Tell which stored heads issue
  // Landing heads offered past empty queues are younger than every stored head
  // of their port, so a stored head's issue follows from the stored heads and
  // the table slots alone, all of them flops. This is the issue above for a
  // stored head, found early enough for the queues to count its place as free
  // before they admit.
  logic [SLICES-1:0]             stored_eligible;
  logic [SLICES-1:0][SLICES-1:0] stored_ahead;

  assign stored_eligible = ~candidate_bypass & ~table_issue;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int other = 0; other < SLICES; other++) begin
        stored_ahead[slice][other] = (other != slice)
                                   && stored_eligible[other]
                                   && (head_port[other] == head_port[slice])
                                   && older[other][slice];
      end
      head_issue[slice] = stored_eligible[slice]
                        && ((stored_ahead[slice] & (stored_ahead[slice] - 1'b1)) == '0);
    end
  end

endmodule
