// SA template and decap-context memories with the SA-load commit.
module sa_store (
  input  logic         clk,               // always-on core clock
  input  logic         rst,               // core reset
  input  logic         por,               // power-on, synchronous
  input  logic         por_n,             // power-on, asynchronous
  // SA load from the register block (held stable while requested)
  input  logic         load_req,          // toggle, clk_fab domain
  output logic         load_ack,          // toggle
  input  logic [7:0]   load_sa,
  input  logic [2:0]   load_parts,        // 0 template, 1 context, 2 sequence
  input  logic [383:0] load_template,
  input  logic [127:0] load_context,
  input  logic [63:0]  load_sequence,
  // direction wake and ingress hold
  output logic         load_pending,
  input  logic         enc_clk_en,
  input  logic         dec_clk_en,
  output logic         load_hold,
  // encap template read and sequence load
  input  logic         tmpl_rd_en,
  input  logic [7:0]   tmpl_rd_sa,
  output logic [383:0] tmpl_rd_data,
  output logic         seq_load_valid,
  output logic [7:0]   seq_load_sa,
  output logic [63:0]  seq_load_value,
  // decap context read
  input  logic         ctx_rd_en,
  input  logic [7:0]   ctx_rd_sa,
  output logic [127:0] ctx_rd_data
);

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_WAKE,
    LOAD_HOLD,
    LOAD_COMMIT
  } load_state_t;

  localparam int PART_TEMPLATE = 0;
  localparam int PART_CONTEXT = 1;
  localparam int PART_SEQUENCE = 2;

  load_state_t load_state_q;
  logic        load_req_sync;
  logic        load_ack_q;
  logic        load_hold_q;
  logic        commit_q;
  logic        commit;
  logic        tmpl_write_q;
  logic        ctx_write_q;
  logic        tmpl_write;
  logic        ctx_write;
  logic        tmpl_ce;
  logic        ctx_ce;
  logic [7:0]  tmpl_addr;
  logic [7:0]  ctx_addr;

  // LOAD REQUEST
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     (load_req),
    .q     (load_req_sync)
  );

  // Both directions are woken first, so that load_hold and the sequence
  // load reach ingress and sequence pipe on running clocks.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_state_q <= LOAD_IDLE;
      load_hold_q <= 1'b0;
      commit_q <= 1'b0;
      tmpl_write_q <= 1'b0;
      ctx_write_q <= 1'b0;
    end else begin
      load_hold_q <= 1'b0;
      commit_q <= 1'b0;
      tmpl_write_q <= 1'b0;
      ctx_write_q <= 1'b0;
      case (load_state_q)
        LOAD_IDLE: begin
          if (load_req_sync != load_ack_q)
            load_state_q <= LOAD_WAKE;
        end
        LOAD_WAKE: begin
          if (enc_clk_en && dec_clk_en) begin
            load_state_q <= LOAD_HOLD;
            load_hold_q <= 1'b1;
          end
        end
        LOAD_HOLD: begin
          load_state_q <= LOAD_COMMIT;
          commit_q <= 1'b1;
          tmpl_write_q <= load_parts[PART_TEMPLATE];
          ctx_write_q <= load_parts[PART_CONTEXT];
        end
        default: begin
          load_state_q <= LOAD_IDLE;
        end
      endcase
    end
  end

  assign load_pending = (load_state_q != LOAD_IDLE);
  assign load_hold = load_hold_q;

  // A reset that arrives with the commit cancels it whole, and the load is
  // repeated after the reset because the acknowledge did not toggle.
  assign commit = commit_q & ~rst;

  always_ff @(posedge clk) begin
    if (por)
      load_ack_q <= 1'b0;
    else if (commit)
      load_ack_q <= ~load_ack_q;
  end

  assign load_ack = load_ack_q;

  // TEMPLATE MEMORY
  // The address select comes straight from a register, and only the
  // enables see the reset.
  assign tmpl_write = tmpl_write_q & ~rst;
  assign tmpl_ce = tmpl_write | (tmpl_rd_en & enc_clk_en);
  assign tmpl_addr = tmpl_write_q ? load_sa : tmpl_rd_sa;

  sram_sp_256x128 u_tmpl_ram0 (
    .clk   (clk),
    .ce    (tmpl_ce),
    .we    (tmpl_write),
    .addr  (tmpl_addr),
    .wdata (load_template[127:0]),
    .rdata (tmpl_rd_data[127:0])
  );

  sram_sp_256x128 u_tmpl_ram1 (
    .clk   (clk),
    .ce    (tmpl_ce),
    .we    (tmpl_write),
    .addr  (tmpl_addr),
    .wdata (load_template[255:128]),
    .rdata (tmpl_rd_data[255:128])
  );

  sram_sp_256x128 u_tmpl_ram2 (
    .clk   (clk),
    .ce    (tmpl_ce),
    .we    (tmpl_write),
    .addr  (tmpl_addr),
    .wdata (load_template[383:256]),
    .rdata (tmpl_rd_data[383:256])
  );

  // CONTEXT MEMORY
  assign ctx_write = ctx_write_q & ~rst;
  assign ctx_ce = ctx_write | (ctx_rd_en & dec_clk_en);
  assign ctx_addr = ctx_write_q ? load_sa : ctx_rd_sa;

  sram_sp_256x128 u_ctx_ram (
    .clk   (clk),
    .ce    (ctx_ce),
    .we    (ctx_write),
    .addr  (ctx_addr),
    .wdata (load_context),
    .rdata (ctx_rd_data)
  );

  // SEQUENCE LOAD
  assign seq_load_valid = commit & load_parts[PART_SEQUENCE];
  assign seq_load_sa = load_sa;
  assign seq_load_value = load_sequence;

  // CHECKS
  // The ingress hold keeps packet reads away from the commit cycle.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(tmpl_write && tmpl_rd_en && enc_clk_en))
        else $error("template read met an SA-load write");
      assert (!(ctx_write && ctx_rd_en && dec_clk_en))
        else $error("context read met an SA-load write");
    end
  end

endmodule
