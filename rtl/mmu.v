module mmu #(
  parameter NUM_WALKERS = 8
) (
  input  wire         miss0_req_valid,
  output wire         miss0_req_ready,
  input  wire [95:0]  miss0_req_data,
  output wire         miss0_rsp_valid,
  input  wire         miss0_rsp_ready,
  output wire [47:0]  miss0_rsp_data,

  input  wire         miss1_req_valid,
  output wire         miss1_req_ready,
  input  wire [95:0]  miss1_req_data,
  output wire         miss1_rsp_valid,
  input  wire         miss1_rsp_ready,
  output wire [47:0]  miss1_rsp_data,

  input  wire         miss2_req_valid,
  output wire         miss2_req_ready,
  input  wire [95:0]  miss2_req_data,
  output wire         miss2_rsp_valid,
  input  wire         miss2_rsp_ready,
  output wire [47:0]  miss2_rsp_data,

  input  wire         miss3_req_valid,
  output wire         miss3_req_ready,
  input  wire [95:0]  miss3_req_data,
  output wire         miss3_rsp_valid,
  input  wire         miss3_rsp_ready,
  output wire [47:0]  miss3_rsp_data,

  input  wire         miss4_req_valid,
  output wire         miss4_req_ready,
  input  wire [95:0]  miss4_req_data,
  output wire         miss4_rsp_valid,
  input  wire         miss4_rsp_ready,
  output wire [47:0]  miss4_rsp_data,

  input  wire         miss5_req_valid,
  output wire         miss5_req_ready,
  input  wire [95:0]  miss5_req_data,
  output wire         miss5_rsp_valid,
  input  wire         miss5_rsp_ready,
  output wire [47:0]  miss5_rsp_data,

  input  wire         miss6_req_valid,
  output wire         miss6_req_ready,
  input  wire [95:0]  miss6_req_data,
  output wire         miss6_rsp_valid,
  input  wire         miss6_rsp_ready,
  output wire [47:0]  miss6_rsp_data,

  input  wire         miss7_req_valid,
  output wire         miss7_req_ready,
  input  wire [95:0]  miss7_req_data,
  output wire         miss7_rsp_valid,
  input  wire         miss7_rsp_ready,
  output wire [47:0]  miss7_rsp_data,

  output wire         ace_arvalid,
  input  wire         ace_arready,
  output wire [3:0]   ace_arid,
  output wire [39:0]  ace_araddr,
  output wire [7:0]   ace_arlen,
  output wire [2:0]   ace_arsize,
  output wire [1:0]   ace_arburst,
  output wire [3:0]   ace_arcache,
  output wire [2:0]   ace_arprot,
  output wire [3:0]   ace_arqos,
  output wire [3:0]   ace_arsnoop,
  output wire [1:0]   ace_ardomain,
  input  wire         ace_rvalid,
  output wire         ace_rready,
  input  wire [3:0]   ace_rid,
  input  wire [127:0] ace_rdata,
  input  wire [1:0]   ace_rresp,
  input  wire         ace_rlast,

  input  wire         inv_valid,
  output wire         inv_ready,
  input  wire [95:0]  inv_data,
  output wire         inv_sync_done,

  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out,

  input  wire         clk,
  input  wire         rst_n
);

  // miss port pins
  wire [7:0]   port_req_valid = {miss7_req_valid, miss6_req_valid, miss5_req_valid, miss4_req_valid,
                                 miss3_req_valid, miss2_req_valid, miss1_req_valid, miss0_req_valid};
  wire [767:0] port_req_data = {miss7_req_data, miss6_req_data, miss5_req_data, miss4_req_data,
                                miss3_req_data, miss2_req_data, miss1_req_data, miss0_req_data};
  wire [7:0]   port_rsp_ready = {miss7_rsp_ready, miss6_rsp_ready, miss5_rsp_ready, miss4_rsp_ready,
                                 miss3_rsp_ready, miss2_rsp_ready, miss1_rsp_ready, miss0_rsp_ready};
  wire [7:0]   port_req_ready;
  wire [7:0]   port_rsp_valid;
  wire [383:0] port_rsp_data;

  assign miss0_req_ready = port_req_ready[0];
  assign miss0_rsp_valid = port_rsp_valid[0];
  assign miss0_rsp_data = port_rsp_data[47:0];
  assign miss1_req_ready = port_req_ready[1];
  assign miss1_rsp_valid = port_rsp_valid[1];
  assign miss1_rsp_data = port_rsp_data[95:48];
  assign miss2_req_ready = port_req_ready[2];
  assign miss2_rsp_valid = port_rsp_valid[2];
  assign miss2_rsp_data = port_rsp_data[143:96];
  assign miss3_req_ready = port_req_ready[3];
  assign miss3_rsp_valid = port_rsp_valid[3];
  assign miss3_rsp_data = port_rsp_data[191:144];
  assign miss4_req_ready = port_req_ready[4];
  assign miss4_rsp_valid = port_rsp_valid[4];
  assign miss4_rsp_data = port_rsp_data[239:192];
  assign miss5_req_ready = port_req_ready[5];
  assign miss5_rsp_valid = port_rsp_valid[5];
  assign miss5_rsp_data = port_rsp_data[287:240];
  assign miss6_req_ready = port_req_ready[6];
  assign miss6_rsp_valid = port_rsp_valid[6];
  assign miss6_rsp_data = port_rsp_data[335:288];
  assign miss7_req_ready = port_req_ready[7];
  assign miss7_rsp_valid = port_rsp_valid[7];
  assign miss7_rsp_data = port_rsp_data[383:336];

  // the flow inserts and stitches the scan chains
  assign scan_out = 16'd0;

  genvar i;
  genvar b;
  genvar w;

  // reset entry and distribution
  reg  reset_entry;
  reg  reset;
  wire reset_next = !reset_entry;

  // The ready outputs and ace_arvalid clear at the edge at which the entry register first samples rst_n low,
  // since the distributed reset reaches the registers behind them two edges later.
  wire reset_early = !rst_n;

  always @(posedge clk) begin
    reset_entry <= rst_n;
    reset <= reset_next;
  end

  // initialization sweeps
  wire [3:0] bank_init_done;
  wire       cache_init_done;
  wire       init_done = (&bank_init_done) & cache_init_done;

  // invalidate broadcast
  wire        epoch;
  wire        walk_cache_enable;
  wire        inv_active;
  wire [1:0]  inv_kind;
  wire [7:0]  inv_vmid;
  wire [15:0] inv_asid;
  wire [35:0] inv_page;
  wire [1:0]  inv_size;
  wire        scan_valid;
  wire [7:0]  scan_set;
  wire [3:0]  scan_bank_mask;
  wire        scan_soon;

  // ports
  wire [7:0]   request_valid;
  wire [767:0] request_data;
  wire [7:0]   grant;
  wire [7:0]   old_epoch_empty;
  wire [31:0]  request_bank;
  wire [7:0]   queue_soon;
  wire [7:0]   hit_write;
  wire [383:0] hit_write_data;
  wire [7:0]   hit_write_epoch;
  wire [7:0]   walk_write;
  wire [383:0] walk_write_data;
  wire [7:0]   walk_write_epoch;
  wire         dispatch_valid;
  wire [2:0]   dispatch_port;

  generate
    for (i = 0; i < 8; i = i + 1) begin : port
      mmu_port miss_port (
        .clk              (clk),
        .reset            (reset),
        .reset_next       (reset_next),
        .reset_early      (reset_early),
        .scan_en          (scan_en),
        .init_done        (init_done),
        .miss_req_valid   (port_req_valid[i]),
        .miss_req_ready   (port_req_ready[i]),
        .miss_req_data    (port_req_data[i*96 +: 96]),
        .miss_rsp_valid   (port_rsp_valid[i]),
        .miss_rsp_ready   (port_rsp_ready[i]),
        .miss_rsp_data    (port_rsp_data[i*48 +: 48]),
        .request_valid    (request_valid[i]),
        .request_data     (request_data[i*96 +: 96]),
        .grant            (grant[i]),
        .epoch            (epoch),
        .old_epoch_empty  (old_epoch_empty[i]),
        .request_bank     (request_bank[i*4 +: 4]),
        .queue_soon       (queue_soon[i]),
        .hit_write        (hit_write[i]),
        .hit_write_data   (hit_write_data[i*48 +: 48]),
        .hit_write_epoch  (hit_write_epoch[i]),
        .walk_write       (walk_write[i]),
        .walk_write_data  (walk_write_data[i*48 +: 48]),
        .walk_write_epoch (walk_write_epoch[i]),
        .dispatched       (dispatch_valid & (dispatch_port == i))
      );
    end
  endgenerate

  // request crossbar
  wire [3:0]   lookup_open;
  wire [3:0]   lookup_valid;
  wire [11:0]  lookup_port;
  wire [383:0] lookup_data;
  wire [3:0]   lookup_epoch;

  mmu_req_xbar request_xbar (
    .clk            (clk),
    .reset          (reset),
    .epoch          (epoch),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .grant          (grant),
    .lookup_open    (lookup_open),
    .lookup_valid   (lookup_valid),
    .lookup_port    (lookup_port),
    .lookup_data    (lookup_data),
    .lookup_epoch   (lookup_epoch)
  );

  // walker fills
  wire [NUM_WALKERS-1:0]    fill_valid;
  wire [NUM_WALKERS*2-1:0]  fill_way;
  wire [NUM_WALKERS*36-1:0] fill_va;
  wire [NUM_WALKERS*16-1:0] fill_asid;
  wire [NUM_WALKERS*8-1:0]  fill_vmid;
  wire [NUM_WALKERS*2-1:0]  fill_size;
  wire [NUM_WALKERS-1:0]    fill_global;
  wire [NUM_WALKERS*28-1:0] fill_pa;
  wire [NUM_WALKERS*28-1:0] fill_ipa;
  wire [NUM_WALKERS*9-1:0]  fill_attr;
  wire [NUM_WALKERS-1:0]    bank_fill_taken [0:3];
  wire [NUM_WALKERS-1:0]    fill_taken = bank_fill_taken[0] | bank_fill_taken[1] | bank_fill_taken[2] |
                                         bank_fill_taken[3];

  // banks
  wire [3:0]   hit_valid;
  wire [11:0]  hit_port;
  wire [191:0] hit_data;
  wire [3:0]   hit_epoch;
  wire [3:0]   miss_valid;
  wire [11:0]  miss_port;
  wire [383:0] miss_data;
  wire [7:0]   miss_way;
  wire [3:0]   miss_epoch;
  wire [3:0]   read_lookup;
  wire [11:0]  read_port;

  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      wire [7:0] port_request = {request_bank[28 + b], request_bank[24 + b], request_bank[20 + b],
                                 request_bank[16 + b], request_bank[12 + b], request_bank[8 + b],
                                 request_bank[4 + b], request_bank[b]};

      mmu_tlb_bank #(
        .BANK        (b),
        .NUM_WALKERS (NUM_WALKERS)
      ) tlb_bank (
        .clk            (clk),
        .reset          (reset),
        .reset_next     (reset_next),
        .scan_en        (scan_en),
        .request_bank   (port_request),
        .lookup_valid   (lookup_valid[b]),
        .lookup_port    (lookup_port[b*3 +: 3]),
        .lookup_data    (lookup_data[b*96 +: 96]),
        .lookup_epoch   (lookup_epoch[b]),
        .lookup_open    (lookup_open[b]),
        .read_lookup    (read_lookup[b]),
        .read_port      (read_port[b*3 +: 3]),
        .hit_valid      (hit_valid[b]),
        .hit_port       (hit_port[b*3 +: 3]),
        .hit_data       (hit_data[b*48 +: 48]),
        .hit_epoch      (hit_epoch[b]),
        .miss_valid     (miss_valid[b]),
        .miss_port      (miss_port[b*3 +: 3]),
        .miss_data      (miss_data[b*96 +: 96]),
        .miss_way       (miss_way[b*2 +: 2]),
        .miss_epoch     (miss_epoch[b]),
        .fill_valid     (fill_valid),
        .fill_way       (fill_way),
        .fill_va        (fill_va),
        .fill_asid      (fill_asid),
        .fill_vmid      (fill_vmid),
        .fill_size      (fill_size),
        .fill_global    (fill_global),
        .fill_pa        (fill_pa),
        .fill_ipa       (fill_ipa),
        .fill_attr      (fill_attr),
        .fill_taken     (bank_fill_taken[b]),
        .inv_active     (inv_active),
        .inv_kind       (inv_kind),
        .inv_vmid       (inv_vmid),
        .inv_asid       (inv_asid),
        .inv_page       (inv_page),
        .inv_size       (inv_size),
        .scan_soon      (scan_soon),
        .scan_valid     (scan_valid),
        .scan_set       (scan_set),
        .scan_bank_mask (scan_bank_mask),
        .init_done      (bank_init_done[b])
      );
    end
  endgenerate

  // response crossbar
  wire [NUM_WALKERS-1:0]    response_soon;
  wire [NUM_WALKERS-1:0]    response_valid;
  wire [NUM_WALKERS*3-1:0]  response_port;
  wire [NUM_WALKERS*48-1:0] response_data;
  wire [NUM_WALKERS-1:0]    response_epoch;
  wire [NUM_WALKERS-1:0]    response_taken;

  mmu_rsp_xbar #(
    .NUM_WALKERS (NUM_WALKERS)
  ) response_xbar (
    .clk              (clk),
    .reset            (reset),
    .hit_valid        (hit_valid),
    .hit_port         (hit_port),
    .hit_data         (hit_data),
    .hit_epoch        (hit_epoch),
    .read_lookup      (read_lookup),
    .read_port        (read_port),
    .response_soon    (response_soon),
    .response_valid   (response_valid),
    .response_port    (response_port),
    .response_data    (response_data),
    .response_epoch   (response_epoch),
    .response_taken   (response_taken),
    .queue_soon       (queue_soon),
    .hit_write        (hit_write),
    .hit_write_data   (hit_write_data),
    .hit_write_epoch  (hit_write_epoch),
    .walk_write       (walk_write),
    .walk_write_data  (walk_write_data),
    .walk_write_epoch (walk_write_epoch)
  );

  // walk dispatcher
  wire [NUM_WALKERS-1:0] walker_idle;
  wire [NUM_WALKERS-1:0] start_next;
  wire [NUM_WALKERS-1:0] start_valid;
  wire [95:0]            start_data;
  wire [2:0]             start_port;
  wire [1:0]             start_way;
  wire                   start_epoch;

  mmu_walk_dispatch #(
    .NUM_WALKERS (NUM_WALKERS)
  ) dispatch (
    .clk            (clk),
    .reset          (reset),
    .miss_valid     (miss_valid),
    .miss_port      (miss_port),
    .miss_data      (miss_data),
    .miss_way       (miss_way),
    .miss_epoch     (miss_epoch),
    .walker_idle    (walker_idle),
    .start_next     (start_next),
    .start_valid    (start_valid),
    .start_data     (start_data),
    .start_port     (start_port),
    .start_way      (start_way),
    .start_epoch    (start_epoch),
    .dispatch_valid (dispatch_valid),
    .dispatch_port  (dispatch_port)
  );

  // contexts
  wire [15:0]  context_write_next;
  wire [7:0]   context_write_vmid;
  wire         context_write_enable;
  wire         context_write_stage2_enable;
  wire [26:0]  context_write_base;
  wire [127:0] context_vmid;
  wire [15:0]  context_enable;
  wire [15:0]  context_stage2_enable;
  wire [431:0] context_base;

  mmu_ctx contexts (
    .clk                         (clk),
    .reset                       (reset),
    .reset_next                  (reset_next),
    .scan_en                     (scan_en),
    .context_write_next          (context_write_next),
    .context_write_vmid          (context_write_vmid),
    .context_write_enable        (context_write_enable),
    .context_write_stage2_enable (context_write_stage2_enable),
    .context_write_base          (context_write_base),
    .context_vmid                (context_vmid),
    .context_enable              (context_enable),
    .context_stage2_enable       (context_stage2_enable),
    .context_base                (context_base)
  );

  // walkers
  wire [NUM_WALKERS-1:0]     read_valid;
  wire [NUM_WALKERS*37-1:0]  read_address;
  wire [NUM_WALKERS-1:0]     read_taken;
  wire [NUM_WALKERS-1:0]     read_done;
  wire [63:0]                read_data;
  wire                       read_error;
  wire [NUM_WALKERS-1:0]     cache_lookup_valid;
  wire [NUM_WALKERS*8-1:0]   cache_lookup_index;
  wire [NUM_WALKERS*51-1:0]  cache_lookup_key;
  wire [NUM_WALKERS-1:0]     cache_lookup_taken;
  wire [NUM_WALKERS-1:0]     cache_result_valid;
  wire                       cache_result_hit;
  wire [27:0]                cache_result_pa;
  wire [1:0]                 cache_result_s2ap;
  wire                       cache_result_xn;
  wire [3:0]                 cache_result_table;
  wire [NUM_WALKERS-1:0]     cache_fill_valid;
  wire [NUM_WALKERS*8-1:0]   cache_fill_index;
  wire [NUM_WALKERS*128-1:0] cache_fill_entry;
  wire [NUM_WALKERS-1:0]     cache_fill_taken;

  generate
    for (w = 0; w < NUM_WALKERS; w = w + 1) begin : walker
      mmu_walker walk (
        .clk                   (clk),
        .reset                 (reset),
        .reset_next            (reset_next),
        .scan_en               (scan_en),
        .idle                  (walker_idle[w]),
        .start_next            (start_next[w]),
        .start_valid           (start_valid[w]),
        .start_data            (start_data),
        .start_port            (start_port),
        .start_way             (start_way),
        .start_epoch           (start_epoch),
        .context_vmid          (context_vmid),
        .context_enable        (context_enable),
        .context_stage2_enable (context_stage2_enable),
        .context_base          (context_base),
        .walk_cache_enable     (walk_cache_enable),
        .inv_active            (inv_active),
        .inv_kind              (inv_kind),
        .inv_vmid              (inv_vmid),
        .inv_asid              (inv_asid),
        .inv_page              (inv_page),
        .inv_size              (inv_size),
        .read_valid            (read_valid[w]),
        .read_address          (read_address[w*37 +: 37]),
        .read_taken            (read_taken[w]),
        .read_done             (read_done[w]),
        .read_data             (read_data),
        .read_error            (read_error),
        .cache_lookup_valid    (cache_lookup_valid[w]),
        .cache_lookup_index    (cache_lookup_index[w*8 +: 8]),
        .cache_lookup_key      (cache_lookup_key[w*51 +: 51]),
        .cache_lookup_taken    (cache_lookup_taken[w]),
        .cache_result_valid    (cache_result_valid[w]),
        .cache_result_hit      (cache_result_hit),
        .cache_result_pa       (cache_result_pa),
        .cache_result_s2ap     (cache_result_s2ap),
        .cache_result_xn       (cache_result_xn),
        .cache_result_table    (cache_result_table),
        .cache_fill_valid      (cache_fill_valid[w]),
        .cache_fill_index      (cache_fill_index[w*8 +: 8]),
        .cache_fill_entry      (cache_fill_entry[w*128 +: 128]),
        .cache_fill_taken      (cache_fill_taken[w]),
        .response_soon         (response_soon[w]),
        .response_valid        (response_valid[w]),
        .response_port         (response_port[w*3 +: 3]),
        .response_data         (response_data[w*48 +: 48]),
        .response_epoch        (response_epoch[w]),
        .response_taken        (response_taken[w]),
        .fill_valid            (fill_valid[w]),
        .fill_way              (fill_way[w*2 +: 2]),
        .fill_va               (fill_va[w*36 +: 36]),
        .fill_asid             (fill_asid[w*16 +: 16]),
        .fill_vmid             (fill_vmid[w*8 +: 8]),
        .fill_size             (fill_size[w*2 +: 2]),
        .fill_global           (fill_global[w]),
        .fill_pa               (fill_pa[w*28 +: 28]),
        .fill_ipa              (fill_ipa[w*28 +: 28]),
        .fill_attr             (fill_attr[w*9 +: 9]),
        .fill_taken            (fill_taken[w])
      );
    end
  endgenerate

  // walk cache
  mmu_walk_cache #(
    .NUM_WALKERS (NUM_WALKERS)
  ) walk_cache (
    .clk                (clk),
    .reset              (reset),
    .walk_cache_enable  (walk_cache_enable),
    .inv_active         (inv_active),
    .inv_kind           (inv_kind),
    .inv_vmid           (inv_vmid),
    .inv_asid           (inv_asid),
    .inv_page           (inv_page),
    .inv_size           (inv_size),
    .scan_valid         (scan_valid),
    .scan_set           (scan_set),
    .cache_lookup_valid (cache_lookup_valid),
    .cache_lookup_index (cache_lookup_index),
    .cache_lookup_key   (cache_lookup_key),
    .cache_lookup_taken (cache_lookup_taken),
    .cache_result_valid (cache_result_valid),
    .cache_result_hit   (cache_result_hit),
    .cache_result_pa    (cache_result_pa),
    .cache_result_s2ap  (cache_result_s2ap),
    .cache_result_xn    (cache_result_xn),
    .cache_result_table (cache_result_table),
    .cache_fill_valid   (cache_fill_valid),
    .cache_fill_index   (cache_fill_index),
    .cache_fill_entry   (cache_fill_entry),
    .cache_fill_taken   (cache_fill_taken),
    .init_done          (cache_init_done)
  );

  // ace read port
  mmu_ace_rd #(
    .NUM_WALKERS (NUM_WALKERS)
  ) ace_read (
    .clk          (clk),
    .reset        (reset),
    .reset_early  (reset_early),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_taken   (read_taken),
    .read_done    (read_done),
    .read_data    (read_data),
    .read_error   (read_error),
    .ace_arvalid  (ace_arvalid),
    .ace_arready  (ace_arready),
    .ace_arid     (ace_arid),
    .ace_araddr   (ace_araddr),
    .ace_arlen    (ace_arlen),
    .ace_arsize   (ace_arsize),
    .ace_arburst  (ace_arburst),
    .ace_arcache  (ace_arcache),
    .ace_arprot   (ace_arprot),
    .ace_arqos    (ace_arqos),
    .ace_arsnoop  (ace_arsnoop),
    .ace_ardomain (ace_ardomain),
    .ace_rvalid   (ace_rvalid),
    .ace_rready   (ace_rready),
    .ace_rid      (ace_rid),
    .ace_rdata    (ace_rdata),
    .ace_rresp    (ace_rresp),
    .ace_rlast    (ace_rlast)
  );

  // invalidate engine
  mmu_inv invalidate (
    .clk                         (clk),
    .reset                       (reset),
    .reset_early                 (reset_early),
    .inv_valid                   (inv_valid),
    .inv_ready                   (inv_ready),
    .inv_data                    (inv_data),
    .inv_sync_done               (inv_sync_done),
    .init_done                   (init_done),
    .old_epoch_empty             (old_epoch_empty),
    .epoch                       (epoch),
    .walk_cache_enable           (walk_cache_enable),
    .inv_active                  (inv_active),
    .inv_kind                    (inv_kind),
    .inv_vmid                    (inv_vmid),
    .inv_asid                    (inv_asid),
    .inv_page                    (inv_page),
    .inv_size                    (inv_size),
    .scan_valid                  (scan_valid),
    .scan_set                    (scan_set),
    .scan_bank_mask              (scan_bank_mask),
    .scan_soon                   (scan_soon),
    .context_write_next          (context_write_next),
    .context_write_vmid          (context_write_vmid),
    .context_write_enable        (context_write_enable),
    .context_write_stage2_enable (context_write_stage2_enable),
    .context_write_base          (context_write_base)
  );

endmodule
