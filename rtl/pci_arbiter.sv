// PCI bus arbiter

module pci_arbiter (
  input  logic clk,
  input  logic rst_n,

  // bus as sampled
  input  logic bus_address,
  input  logic [1:0] bus_req_n,

  // grants, external ones through the pad registers
  input  logic bridge_req,
  output logic bridge_gnt,
  input  logic [1:0] gnt_n_now,
  output logic [1:0] gnt_n_next
);

  // requesters: 0 and 1 external, 2 the bridge
  logic [2:0] request;
  logic [2:0] grant;
  logic [2:0] grant_next;
  logic [2:0] pick;
  logic [1:0] owner;
  logic [1:0] last_q;
  logic [1:0] tenure_q;
  logic started_q;
  logic others;
  logic release_grant;

  assign request = {bridge_req, ~bus_req_n};
  assign grant = {bridge_gnt, ~gnt_n_now};

  always_comb begin
    owner = 2'd2;
    if (grant[0]) begin
      owner = 2'd0;
    end else if (grant[1]) begin
      owner = 2'd1;
    end
  end

  // Pick the first requester after the last owner, else park on the bridge
  always_comb begin
    case (last_q)
      2'd0: begin
        if (request[1]) begin
          pick = 3'b010;
        end else if (request[2]) begin
          pick = 3'b100;
        end else if (request[0]) begin
          pick = 3'b001;
        end else begin
          pick = 3'b100;
        end
      end
      2'd1: begin
        if (request[2]) begin
          pick = 3'b100;
        end else if (request[0]) begin
          pick = 3'b001;
        end else if (request[1]) begin
          pick = 3'b010;
        end else begin
          pick = 3'b100;
        end
      end
      default: begin
        if (request[0]) begin
          pick = 3'b001;
        end else if (request[1]) begin
          pick = 3'b010;
        end else begin
          pick = 3'b100;
        end
      end
    endcase
  end

  // Move on once the owner has started a transaction and another waits,
  // or when the owner no longer asks and the grant would go elsewhere.
  // Every move passes through one clock with no grant.
  assign others = |(request & ~grant);
  assign release_grant = (started_q && others)
                      || (!(|(request & grant)) && (others || !grant[2]));

  // A grant vector with two owners cannot follow a reset, but the registers
  // run unreset for a few clocks after power-up, so it is dropped here.
  always_comb begin
    if (!(|grant)) begin
      grant_next = pick;
    end else if (release_grant || (grant & (grant - 3'd1)) != 3'd0) begin
      grant_next = 3'b000;
    end else begin
      grant_next = grant;
    end
  end

  assign gnt_n_next = ~grant_next[1:0];

  // Check one grant at most, and a free clock between two owners
  assert property (@(posedge clk) disable iff (!rst_n)
                   (grant_next & (grant_next - 3'd1)) == 3'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(|grant) || grant_next == grant || grant_next == 3'b000);

  // An address phase belongs to the owner once its grant has been seen
  // for two clocks, because GNT# and the bridge's start decision both
  // lead the address phase by two clocks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_gnt <= 1'b0;
      last_q <= 2'd2;
      tenure_q <= 2'd0;
      started_q <= 1'b0;
    end else begin
      bridge_gnt <= grant_next[2];
      if (grant_next != grant) begin
        tenure_q <= 2'd0;
        started_q <= 1'b0;
      end else begin
        if (tenure_q != 2'd2) begin
          tenure_q <= tenure_q + 2'd1;
        end
        if (bus_address && tenure_q == 2'd2 && |grant) begin
          started_q <= 1'b1;
        end
      end
      if (|grant) begin
        last_q <= owner;
      end
    end
  end

endmodule
