// AHB-Lite register block with SA-load staging, counter snapshot and interrupt.
module ahb_regs (
  input  logic           clk,             // clk_fab
  input  logic           rst,             // fab reset
  input  logic           por,             // power-on, synchronous
  input  logic           por_n,           // power-on, asynchronous
  // AHB-Lite slave
  input  logic           ahb_hsel,
  input  logic           ahb_hwrite,
  input  logic           ahb_hready,
  // Byte address bits and the SEQ/NONSEQ distinction are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic           ahb_irq,
  // control
  output logic           ctrl_enc_en,
  output logic           ctrl_dec_en,
  // mode
  output logic           mode_write,
  output logic           mode_wdata,
  input  logic           mode_high,
  input  logic           mode_current,
  input  logic           mode_switching,
  input  logic           mode_failed,
  input  logic           switch_done,     // pulse
  input  logic           switch_failed,   // pulse
  // SA load, held stable while busy
  output logic           load_req,        // toggle
  input  logic           load_ack,        // toggle, core domain
  output logic [7:0]     load_sa,
  output logic [2:0]     load_parts,
  output logic [383:0]   load_template,
  output logic [127:0]   load_context,
  output logic [63:0]    load_sequence,
  // counter snapshot
  output logic           snap_req,        // toggle
  input  logic           snap_ack,        // toggle, core domain
  input  logic [447:0]   snapshot,        // core domain, stable while not busy
  // interrupt causes from the core domain
  input  logic           exc_pending,
  output logic           exc_ack,
  input  logic           drop_pending,
  output logic           drop_ack
);

  // REGISTER MAP (word addresses)
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_MODE        = 10'h002;
  localparam logic [9:0] ADDR_MODE_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h005;
  localparam logic [9:0] ADDR_SA_INDEX    = 10'h008;
  localparam logic [9:0] ADDR_SA_CMD      = 10'h009;
  localparam logic [9:0] ADDR_SA_STATUS   = 10'h00A;
  localparam logic [9:0] ADDR_SA_TMPL0    = 10'h010;
  localparam logic [9:0] ADDR_SA_CTX0     = 10'h01C;
  localparam logic [9:0] ADDR_SA_SEQ_LO   = 10'h020;
  localparam logic [9:0] ADDR_SA_SEQ_HI   = 10'h021;
  localparam logic [9:0] ADDR_STAT_CTRL   = 10'h03C;
  localparam logic [9:0] ADDR_STAT_STATUS = 10'h03D;
  localparam logic [9:0] ADDR_COUNT0      = 10'h040;
  localparam logic [9:0] ADDR_EXC_COUNT0  = 10'h050;

  localparam logic [31:0] ID_VALUE = 32'h5AEF_0100;

  localparam int IRQ_EXCEPTION = 0;
  localparam int IRQ_SWITCH_DONE = 1;
  localparam int IRQ_SWITCH_FAILED = 2;
  localparam int IRQ_LOAD_DONE = 3;
  localparam int IRQ_DROPPED = 4;

  logic        transfer;
  logic        size_ok;
  logic        write_q;
  logic        read_q;
  logic [9:0]  addr_q;
  logic        error_first_q;
  logic        error_second_q;
  logic        write_en;
  logic [1:0]  ctrl_q;
  logic [4:0]  irq_status_q;
  logic [4:0]  irq_enable_q;
  logic [4:0]  irq_set;
  logic [7:0]  sa_index_q;
  logic [2:0]  parts_q;
  logic [31:0] template_q [12];
  logic [31:0] context_q [4];
  logic [31:0] seq_lo_q;
  logic [31:0] seq_hi_q;
  logic        load_req_q;
  logic        snap_req_q;
  logic        load_ack_sync;
  logic        snap_ack_sync;
  logic        exc_pending_sync;
  logic        drop_pending_sync;
  logic        load_busy;
  logic        load_busy_q;
  logic        snap_busy;
  logic        exc_ack_q;
  logic        drop_ack_q;
  logic [31:0] read_data;

  // CROSSINGS FROM THE CORE
  sync_2ff #(.WIDTH(4), .RESET_VALUE(4'b0000)) u_core_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     ({load_ack, snap_ack, exc_pending, drop_pending}),
    .q     ({load_ack_sync, snap_ack_sync, exc_pending_sync, drop_pending_sync})
  );

  assign load_busy = load_req_q ^ load_ack_sync;
  assign snap_busy = snap_req_q ^ snap_ack_sync;

  // ADDRESS PHASE
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok = (ahb_hsize == 3'b010);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      addr_q <= '0;
      error_first_q <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      error_second_q <= error_first_q;
      if (ahb_hready) begin
        write_q <= transfer & size_ok & ahb_hwrite;
        read_q <= transfer & size_ok & ~ahb_hwrite;
        error_first_q <= transfer & ~size_ok;
      end else begin
        error_first_q <= 1'b0;
      end
      if (transfer)
        addr_q <= ahb_haddr[11:2];
    end
  end

  // DATA PHASE
  // The synchronized reset is applied at once here, because a data phase
  // captured just before it must neither write nor answer.
  assign write_en = write_q & ~rst;
  assign ahb_hreadyout = ~(error_first_q & ~rst);
  assign ahb_hresp = (error_first_q | error_second_q) & ~rst;
  assign ahb_hrdata = (read_q & ~rst) ? read_data : 32'd0;

  // CONTROL AND INTERRUPT REGISTERS
  assign irq_set[IRQ_EXCEPTION] = exc_pending_sync & ~exc_ack_q;
  assign irq_set[IRQ_SWITCH_DONE] = switch_done;
  assign irq_set[IRQ_SWITCH_FAILED] = switch_failed;
  assign irq_set[IRQ_LOAD_DONE] = load_busy_q & ~load_busy;
  assign irq_set[IRQ_DROPPED] = drop_pending_sync & ~drop_ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_q <= 2'b11;
      irq_status_q <= '0;
      irq_enable_q <= '0;
      load_busy_q <= 1'b0;
      exc_ack_q <= 1'b0;
      drop_ack_q <= 1'b0;
    end else begin
      load_busy_q <= load_busy;
      exc_ack_q <= exc_pending_sync;
      drop_ack_q <= drop_pending_sync;
      if (write_en && addr_q == ADDR_CTRL)
        ctrl_q <= ahb_hwdata[1:0];
      if (write_en && addr_q == ADDR_IRQ_ENABLE)
        irq_enable_q <= ahb_hwdata[4:0];
      if (write_en && addr_q == ADDR_IRQ_STATUS)
        irq_status_q <= (irq_status_q & ~ahb_hwdata[4:0]) | irq_set;
      else
        irq_status_q <= irq_status_q | irq_set;
    end
  end

  assign ctrl_enc_en = ctrl_q[0];
  assign ctrl_dec_en = ctrl_q[1];
  assign ahb_irq = |(irq_status_q & irq_enable_q);
  assign exc_ack = exc_ack_q;
  assign drop_ack = drop_ack_q;

  assign mode_write = write_en && (addr_q == ADDR_MODE);
  assign mode_wdata = ahb_hwdata[0];

  // SA-LOAD STAGING
  // Reset only at power-on, so that a fab reset neither repeats nor loses a
  // requested load. Writes wait while a load is busy to keep the record whole.
  always_ff @(posedge clk) begin
    if (por) begin
      sa_index_q <= '0;
      parts_q <= '0;
      load_req_q <= 1'b0;
      seq_lo_q <= '0;
      seq_hi_q <= '0;
      for (int i = 0; i < 12; i++)
        template_q[i] <= '0;
      for (int i = 0; i < 4; i++)
        context_q[i] <= '0;
    end else if (write_en && !load_busy) begin
      if (addr_q == ADDR_SA_INDEX)
        sa_index_q <= ahb_hwdata[7:0];
      if (addr_q == ADDR_SA_CMD && ahb_hwdata[2:0] != 3'b000) begin
        parts_q <= ahb_hwdata[2:0];
        load_req_q <= ~load_req_q;
      end
      for (int i = 0; i < 12; i++) begin
        if (addr_q == ADDR_SA_TMPL0 + 10'(i))
          template_q[i] <= ahb_hwdata;
      end
      for (int i = 0; i < 4; i++) begin
        if (addr_q == ADDR_SA_CTX0 + 10'(i))
          context_q[i] <= ahb_hwdata;
      end
      if (addr_q == ADDR_SA_SEQ_LO)
        seq_lo_q <= ahb_hwdata;
      if (addr_q == ADDR_SA_SEQ_HI)
        seq_hi_q <= ahb_hwdata;
    end
  end

  assign load_req = load_req_q;
  assign load_sa = sa_index_q;
  assign load_parts = parts_q;
  assign load_sequence = {seq_hi_q, seq_lo_q};

  for (genvar i = 0; i < 12; i++) begin : g_template
    assign load_template[32*i +: 32] = template_q[i];
  end

  for (genvar i = 0; i < 4; i++) begin : g_context
    assign load_context[32*i +: 32] = context_q[i];
  end

  // SNAPSHOT REQUEST
  always_ff @(posedge clk) begin
    if (por)
      snap_req_q <= 1'b0;
    else if (write_en && addr_q == ADDR_STAT_CTRL && ahb_hwdata[0] && !snap_busy)
      snap_req_q <= ~snap_req_q;
  end

  assign snap_req = snap_req_q;

  // READ MUX
  always_comb begin
    read_data = 32'd0;
    case (addr_q)
      ADDR_ID:          read_data = ID_VALUE;
      ADDR_CTRL:        read_data = {30'd0, ctrl_q};
      ADDR_MODE:        read_data = {31'd0, mode_high};
      ADDR_MODE_STATUS: read_data = {29'd0, mode_failed, mode_switching, mode_current};
      ADDR_IRQ_STATUS:  read_data = {27'd0, irq_status_q};
      ADDR_IRQ_ENABLE:  read_data = {27'd0, irq_enable_q};
      ADDR_SA_INDEX:    read_data = {24'd0, sa_index_q};
      ADDR_SA_STATUS:   read_data = {31'd0, load_busy};
      ADDR_SA_SEQ_LO:   read_data = seq_lo_q;
      ADDR_SA_SEQ_HI:   read_data = seq_hi_q;
      ADDR_STAT_STATUS: read_data = {31'd0, snap_busy};
      default: begin
        for (int i = 0; i < 12; i++) begin
          if (addr_q == ADDR_SA_TMPL0 + 10'(i))
            read_data = template_q[i];
        end
        for (int i = 0; i < 4; i++) begin
          if (addr_q == ADDR_SA_CTX0 + 10'(i))
            read_data = context_q[i];
        end
        for (int i = 0; i < 4; i++) begin
          if (addr_q == ADDR_COUNT0 + 10'(i))
            read_data = snapshot[32*i +: 32];
        end
        for (int c = 1; c <= 10; c++) begin
          if (addr_q == ADDR_EXC_COUNT0 + 10'(c))
            read_data = snapshot[32*(3 + c) +: 32];
        end
      end
    endcase
  end

endmodule
