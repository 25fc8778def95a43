// Cost loop checker: assertions only, it drives nothing and synthesis removes it.
// It watches the port registers of every replica. A subset's cost must be written at most 11
// cycles after the address cycle of its last split, every split must read costs written for the
// current treelet, and all replicas must take the same write.
module trb_loop_check #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [LANES-1:0]       replica_ce,
  input  logic [LANES-1:0]       replica_we,
  input  logic [LANES-1:0][7:0]  replica_addr_p,
  input  logic [LANES-1:0][7:0]  replica_addr_s,
  input  logic [LANES-1:0][31:0] replica_wdata,
  input  logic [LANES-1:0]       replica_last
);

  localparam int LOOP_LIMIT = 11;

  logic [31:0] cycle;
  logic [1:0][127:0] written;
  logic [1:0][127:0] last_seen;
  logic [31:0] last_issue [2][128];

  logic       write;
  logic       write_bank;
  logic [6:0] write_mask;
  logic       single_leaf;

  // checks wait for the first reset, since the start state is random
  logic       checks_on = 1'b0;

  assign write = replica_ce[0] && replica_we[0];
  assign write_bank = replica_addr_p[0][7];
  assign write_mask = replica_addr_p[0][6:0];
  assign single_leaf = (write_mask & (write_mask - 7'd1)) == 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
      cycle <= '0;
      written <= '0;
      last_seen <= '0;
    end
    else if (checks_on) begin
      cycle <= cycle + 32'd1;

      // Reads: both parts written for this treelet; note the last split of each subset
      for (int i = 0; i < LANES; i++) begin
        if (replica_ce[i] && !replica_we[i]) begin
          assert (written[replica_addr_p[i][7]][replica_addr_p[i][6:0]] && written[replica_addr_s[i][7]][replica_addr_s[i][6:0]])
            else $error("loop check: lane %0d reads %h and %h before they are written", i, replica_addr_p[i], replica_addr_s[i]);
          assert (replica_addr_p[i][7] == replica_addr_s[i][7])
            else $error("loop check: lane %0d reads two treelets", i);
          if (replica_last[i]) begin
            last_seen[replica_addr_p[i][7]][replica_addr_p[i][6:0] | replica_addr_s[i][6:0]] <= 1'b1;
            last_issue[replica_addr_p[i][7]][replica_addr_p[i][6:0] | replica_addr_s[i][6:0]] <= cycle;
          end
        end
      end

      // Writes: every replica alike, once per treelet, within the loop bound
      for (int i = 0; i < LANES; i++) begin
        assert (!write || (replica_ce[i] && replica_we[i] && replica_addr_p[i] == replica_addr_p[0] && replica_addr_s[i] == replica_addr_p[0] && replica_wdata[i] == replica_wdata[0]))
          else $error("loop check: replica writes differ in lane %0d", i);
        assert (write || !replica_we[i])
          else $error("loop check: lane %0d writes alone", i);
      end
      if (write) begin
        if (write_mask == 7'h01) begin
          written[write_bank] <= 128'd1 << 1;
          last_seen[write_bank] <= '0;
        end
        else begin
          assert (!written[write_bank][write_mask])
            else $error("loop check: subset %h written twice", replica_addr_p[0]);
          written[write_bank][write_mask] <= 1'b1;
        end
        assert (single_leaf || (last_seen[write_bank][write_mask] && cycle - last_issue[write_bank][write_mask] <= LOOP_LIMIT))
          else $error("loop check: subset %h written %0d cycles after its last split", replica_addr_p[0], cycle - last_issue[write_bank][write_mask]);
      end
    end
  end

endmodule
