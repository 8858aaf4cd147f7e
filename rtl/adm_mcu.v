// ============================================================================
// adm_mcu.v
// RV32I microcontroller with four pipeline stages
// ============================================================================

module adm_mcu (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        mcu_run,
    input  wire        irq_ext,

    // Register bus master
    output reg         bus_req,
    output reg         bus_we,
    output reg  [15:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire        bus_ack,
    input  wire [31:0] bus_rdata,

    // Register bus slave
    input  wire        rb_valid,
    input  wire        rb_we,
    input  wire [15:0] rb_addr,
    input  wire [31:0] rb_wdata,
    output wire        rb_ack,
    output wire [31:0] rb_rdata,

    // Instruction memory
    output wire        imem0_p0_en,
    output wire        imem0_p0_we,
    output wire [8:0]  imem0_p0_addr,
    output wire [31:0] imem0_p0_wdata,
    input  wire [31:0] imem0_p0_rdata,
    output wire        imem0_p1_en,
    output wire [8:0]  imem0_p1_addr,
    input  wire [31:0] imem0_p1_rdata,
    output wire        imem1_p0_en,
    output wire        imem1_p0_we,
    output wire [8:0]  imem1_p0_addr,
    output wire [31:0] imem1_p0_wdata,
    input  wire [31:0] imem1_p0_rdata,
    output wire        imem1_p1_en,
    output wire [8:0]  imem1_p1_addr,
    input  wire [31:0] imem1_p1_rdata,

    // Data memory
    output wire        dmem_en,
    output wire        dmem_we,
    output wire [3:0]  dmem_mask,
    output wire [7:0]  dmem_addr,
    output wire [31:0] dmem_wdata,
    input  wire [31:0] dmem_rdata
);

    // ========================================================================
    // Run control and interrupt input
    // ========================================================================

    reg run;
    reg irq_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run      <= 1'b0;
            irq_line <= 1'b0;
        end else begin
            run      <= mcu_run;
            irq_line <= irq_ext;
        end
    end

    // ========================================================================
    // Host access through the register bus
    // ========================================================================

    wire        host_imem0_en;
    wire        host_imem1_en;
    wire        host_imem_we;
    wire [8:0]  host_imem_addr;
    wire [31:0] host_imem_wdata;
    wire        host_dmem_request;
    wire        host_dmem_urgent;
    wire        host_dmem_grant;
    wire        host_dmem_we;
    wire [7:0]  host_dmem_addr;
    wire [31:0] host_dmem_wdata;

    adm_mcu_slave u_slave (
        .clk          (clk),
        .rst_n        (rst_n),
        .rb_valid     (rb_valid),
        .rb_we        (rb_we),
        .rb_addr      (rb_addr),
        .rb_wdata     (rb_wdata),
        .rb_ack       (rb_ack),
        .rb_rdata     (rb_rdata),
        .imem0_en     (host_imem0_en),
        .imem1_en     (host_imem1_en),
        .imem_we      (host_imem_we),
        .imem_addr    (host_imem_addr),
        .imem_wdata   (host_imem_wdata),
        .imem0_rdata  (imem0_p0_rdata),
        .imem1_rdata  (imem1_p0_rdata),
        .dmem_request (host_dmem_request),
        .dmem_urgent  (host_dmem_urgent),
        .dmem_grant   (host_dmem_grant),
        .dmem_we      (host_dmem_we),
        .dmem_addr    (host_dmem_addr),
        .dmem_wdata   (host_dmem_wdata),
        .dmem_rdata   (dmem_rdata)
    );

    assign imem0_p0_en    = host_imem0_en;
    assign imem0_p0_we    = host_imem_we;
    assign imem0_p0_addr  = host_imem_addr;
    assign imem0_p0_wdata = host_imem_wdata;
    assign imem1_p0_en    = host_imem1_en;
    assign imem1_p0_we    = host_imem_we;
    assign imem1_p0_addr  = host_imem_addr;
    assign imem1_p0_wdata = host_imem_wdata;

    // ========================================================================
    // Pipeline registers
    // ========================================================================

    // Fetch
    reg [31:0] fetch_pc;
    reg        f2_valid;
    reg        f2_fault;
    reg [31:0] f2_pc;

    // Execute
    reg        x_valid;
    reg        x_fault;
    reg [31:0] x_pc;
    reg [31:0] x_hold;
    reg        x_use_hold;

    // Memory
    reg        m_valid;
    reg [31:0] m_pc;
    reg [31:0] m_result;
    reg [31:0] m_operand;
    reg [4:0]  m_rd;
    reg        m_rd_we;
    reg        m_late;
    reg        m_load;
    reg        m_store;
    reg [2:0]  m_funct3;
    reg        m_csr;
    reg        m_csr_write;
    reg [11:0] m_csr_addr;
    reg        m_mret;
    reg        m_irq;
    reg        m_exc;
    reg [3:0]  m_exc_code;
    reg [1:0]  m_tval_sel;

    // Write-back
    reg        w_rd_we;
    reg [4:0]  w_rd;
    reg [31:0] w_result;
    reg        w_load_dmem;
    reg [1:0]  w_offset;
    reg [2:0]  w_funct3;

    // Stage control, defined further down
    wire        hold_x;
    wire        redirect_x;
    wire [31:0] redirect_x_pc;
    wire        redirect_m;
    wire [31:0] redirect_m_pc;
    wire        m_stall;
    wire        m_dmem_store;
    wire [31:0] w_data;

    // ========================================================================
    // Fetch
    // ========================================================================

    // The macro address comes straight from fetch_pc, so the execute stage
    // never drives the macro. A taken branch or jump costs two cycles.
    wire fetch_fault = (fetch_pc[31:12] != 20'd0);
    wire fetch_en    = run & ~hold_x & ~fetch_fault;

    assign imem0_p1_en   = fetch_en & ~fetch_pc[11];
    assign imem1_p1_en   = fetch_en & fetch_pc[11];
    assign imem0_p1_addr = fetch_pc[10:2];
    assign imem1_p1_addr = fetch_pc[10:2];

    // A host write to the word being fetched at the same edge leaves the read
    // undefined. The fetch is dropped and repeated, so the core runs the new word.
    wire fetch_collide = fetch_en & host_imem_we &
                         (host_imem0_en & ~fetch_pc[11] | host_imem1_en & fetch_pc[11]) &
                         (host_imem_addr == fetch_pc[10:2]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_pc   <= 32'd0;
            f2_valid   <= 1'b0;
            x_valid    <= 1'b0;
            x_use_hold <= 1'b0;
        end else if (!run) begin
            fetch_pc   <= 32'd0;
            f2_valid   <= 1'b0;
            x_valid    <= 1'b0;
            x_use_hold <= 1'b0;
        end else if (redirect_m) begin
            fetch_pc   <= redirect_m_pc;
            f2_valid   <= 1'b0;
            x_valid    <= 1'b0;
            x_use_hold <= 1'b0;
        end else if (hold_x) begin
            x_use_hold <= 1'b1;
        end else if (redirect_x) begin
            fetch_pc   <= redirect_x_pc;
            f2_valid   <= 1'b0;
            x_valid    <= 1'b0;
            x_use_hold <= 1'b0;
        end else begin
            x_valid    <= f2_valid;
            x_use_hold <= 1'b0;
            if (fetch_collide) begin
                f2_valid <= 1'b0;
            end else begin
                f2_valid <= 1'b1;
                fetch_pc <= fetch_pc + 32'd4;
            end
        end
    end

    wire advance_x = run & ~redirect_m & ~hold_x & ~redirect_x;
    wire advance_f = advance_x & ~fetch_collide;

    always @(posedge clk) begin
        if (advance_f) begin
            f2_pc    <= fetch_pc;
            f2_fault <= fetch_fault;
        end
    end

    always @(posedge clk) begin
        if (advance_x) begin
            x_pc    <= f2_pc;
            x_fault <= f2_fault;
        end
    end

    // ========================================================================
    // Execute
    // ========================================================================

    // The read that was in flight when execute stalled lands in the SRAM
    // output flop, so the stalled instruction is kept in x_hold.
    wire [31:0] fetch_word = x_pc[11] ? imem1_p1_rdata : imem0_p1_rdata;
    wire [31:0] x_instr    = x_use_hold ? x_hold : fetch_word;

    always @(posedge clk) begin
        if (hold_x) begin
            x_hold <= x_instr;
        end
    end

    // Decode
    wire [31:0] imm;
    wire [3:0]  alu_fn;
    wire        a_pc;
    wire        a_zero;
    wire        b_imm;
    wire        link;
    wire        rd_we;
    wire        uses_rs1;
    wire        uses_rs2;
    wire        is_load;
    wire        is_store;
    wire        is_branch;
    wire        is_jal;
    wire        is_jalr;
    wire        is_csr;
    wire        is_mret;
    wire        is_ecall;
    wire        is_ebreak;
    wire        is_fencei;
    wire        illegal;

    adm_mcu_decode u_decode (
        .instr     (x_instr),
        .imm       (imm),
        .alu_fn    (alu_fn),
        .a_pc      (a_pc),
        .a_zero    (a_zero),
        .b_imm     (b_imm),
        .link      (link),
        .rd_we     (rd_we),
        .uses_rs1  (uses_rs1),
        .uses_rs2  (uses_rs2),
        .is_load   (is_load),
        .is_store  (is_store),
        .is_branch (is_branch),
        .is_jal    (is_jal),
        .is_jalr   (is_jalr),
        .is_csr    (is_csr),
        .is_mret   (is_mret),
        .is_ecall  (is_ecall),
        .is_ebreak (is_ebreak),
        .is_fencei (is_fencei),
        .illegal   (illegal)
    );

    wire [4:0] rs1    = x_instr[19:15];
    wire [4:0] rs2    = x_instr[24:20];
    wire [4:0] rd     = x_instr[11:7];
    wire [2:0] funct3 = x_instr[14:12];

    // Register read
    wire [31:0] rf_data1;
    wire [31:0] rf_data2;

    adm_mcu_regfile u_regfile (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_en   (w_rd_we),
        .write_addr (w_rd),
        .write_data (w_data),
        .read_addr1 (rs1),
        .read_data1 (rf_data1),
        .read_addr2 (rs2),
        .read_data2 (rf_data2)
    );

    // Forwarding from memory and write-back
    wire forward_m1 = m_valid & m_rd_we & (m_rd == rs1);
    wire forward_m2 = m_valid & m_rd_we & (m_rd == rs2);
    wire forward_w1 = w_rd_we & (w_rd == rs1);
    wire forward_w2 = w_rd_we & (w_rd == rs2);

    wire [31:0] rs1_value = forward_m1 ? m_result : (forward_w1 ? w_data : rf_data1);
    wire [31:0] rs2_value = forward_m2 ? m_result : (forward_w2 ? w_data : rf_data2);

    // ALU
    wire [31:0] alu_a = a_zero ? 32'd0 : (a_pc ? x_pc : rs1_value);
    wire [31:0] alu_b = b_imm ? imm : rs2_value;
    wire [31:0] alu_result;
    wire [31:1] alu_sum;
    wire        alu_equal;
    wire        alu_less;
    wire        alu_less_unsigned;

    adm_mcu_alu u_alu (
        .a             (alu_a),
        .b             (alu_b),
        .fn            (alu_fn),
        .result        (alu_result),
        .sum           (alu_sum),
        .equal         (alu_equal),
        .less          (alu_less),
        .less_unsigned (alu_less_unsigned)
    );

    wire [31:0] x_pc_next = x_pc + 32'd4;
    wire [31:0] x_result  = link ? x_pc_next : alu_result;

    // Branch and jump
    wire compare = funct3[2] ? (funct3[1] ? alu_less_unsigned : alu_less) : alu_equal;
    wire taken   = is_jal | is_jalr | (is_branch & (compare ^ funct3[0]));

    wire [31:0] pc_target   = x_pc + imm;
    wire [31:0] jump_target = is_jalr ? {alu_sum[31:1], 1'b0} : pc_target;
    wire        target_odd  = is_jalr ? alu_sum[1] : imm[1];

    // Interrupts are taken on the instruction in execute, never beside a CSR
    // write or MRET in memory, which may change the enables.
    wire irq_pending;
    wire x_ok     = x_valid & ~x_fault;
    wire irq_take = x_valid & irq_pending & ~(m_valid & (m_csr | m_mret));
    wire x_trap   = x_fault | illegal | is_ecall | is_ebreak | irq_take;

    wire misaligned_target = taken & target_odd;

    assign redirect_x    = x_valid & ~x_trap & ((taken & ~target_odd) | is_fencei);
    assign redirect_x_pc = is_fencei ? x_pc_next : jump_target;

    // Exception for memory
    reg [3:0] x_exc_code;
    reg [1:0] x_tval_sel;

    always @(*) begin
        if (x_fault) begin
            x_exc_code = 4'd1;
            x_tval_sel = 2'd1;
        end else if (illegal) begin
            x_exc_code = 4'd2;
            x_tval_sel = 2'd2;
        end else if (is_ebreak) begin
            x_exc_code = 4'd3;
            x_tval_sel = 2'd0;
        end else if (is_ecall) begin
            x_exc_code = 4'd11;
            x_tval_sel = 2'd0;
        end else begin
            x_exc_code = 4'd0;
            x_tval_sel = 2'd2;
        end
    end

    wire x_exc = x_fault | illegal | is_ecall | is_ebreak | misaligned_target;

    wire [31:0] csr_operand = funct3[2] ? {27'd0, rs1} : rs1_value;
    wire [31:0] x_operand   = illegal ? x_instr :
                              (misaligned_target ? jump_target :
                              (is_csr ? csr_operand : rs2_value));

    // Hazards: a load or CSR result is ready only in write-back, and a load
    // in execute needs the data port in that cycle.
    wire late_hazard = m_valid & m_late & m_rd_we &
                       ((uses_rs1 & (rs1 == m_rd)) | (uses_rs2 & (rs2 == m_rd)));
    wire port_hazard = (is_load & m_dmem_store) | ((is_load | is_store) & host_dmem_urgent);

    assign hold_x = m_stall | (x_ok & (late_hazard | port_hazard));

    // ========================================================================
    // Execute to memory
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
        end else if (!run) begin
            m_valid <= 1'b0;
        end else if (!m_stall) begin
            m_valid <= x_valid & ~redirect_m & ~hold_x;
        end
    end

    always @(posedge clk) begin
        if (!m_stall) begin
            m_pc        <= x_pc;
            m_result    <= x_result;
            m_operand   <= x_operand;
            m_rd        <= rd;
            m_rd_we     <= rd_we;
            m_late      <= is_load | is_csr;
            m_load      <= is_load;
            m_store     <= is_store;
            m_funct3    <= funct3;
            m_csr       <= is_csr;
            m_csr_write <= ~funct3[1] | (rs1 != 5'd0);
            m_csr_addr  <= x_instr[31:20];
            m_mret      <= is_mret;
            m_irq       <= irq_take;
            m_exc       <= x_exc;
            m_exc_code  <= x_exc_code;
            m_tval_sel  <= x_tval_sel;
        end
    end

    // ========================================================================
    // Memory
    // ========================================================================

    wire m_clean      = m_valid & ~m_exc & ~m_irq;
    wire m_mem        = m_load | m_store;
    wire region_dmem  = (m_result[31:10] == 22'h04_0000);
    wire region_bus   = (m_result[31:18] == 14'h0800);
    wire m_misaligned = ((m_funct3[1:0] == 2'b10) & (m_result[1:0] != 2'b00)) |
                        ((m_funct3[1:0] == 2'b01) & m_result[0]);
    wire m_mem_trap   = m_mem & (m_misaligned | ~(region_dmem | region_bus));

    wire m_trap       = m_valid & (m_irq | m_exc | m_mem_trap);
    wire m_mret_take  = m_clean & m_mret;
    wire m_bus        = m_clean & m_mem & region_bus & ~m_misaligned;

    assign m_dmem_store = m_clean & m_store & region_dmem & ~m_misaligned;

    // Trap cause and value
    reg        trap_interrupt;
    reg [3:0]  trap_code;
    reg [31:0] trap_value;

    always @(*) begin
        trap_interrupt = 1'b0;
        trap_code      = m_exc_code;
        trap_value     = 32'd0;
        if (m_irq) begin
            trap_interrupt = 1'b1;
            trap_code      = 4'd11;
        end else if (m_exc) begin
            case (m_tval_sel)
                2'd1:    trap_value = m_pc;
                2'd2:    trap_value = m_operand;
                default: trap_value = 32'd0;
            endcase
        end else begin
            trap_code  = {2'b01, m_store, ~m_misaligned};
            trap_value = m_result;
        end
    end

    // Store data into its byte lanes
    reg [31:0] store_data;
    reg [3:0]  store_mask;

    always @(*) begin
        case (m_funct3[1:0])
            2'b00: begin
                store_data = {4{m_operand[7:0]}};
                store_mask = 4'b0001 << m_result[1:0];
            end
            2'b01: begin
                store_data = {2{m_operand[15:0]}};
                store_mask = m_result[1] ? 4'b1100 : 4'b0011;
            end
            default: begin
                store_data = m_operand;
                store_mask = 4'b1111;
            end
        endcase
    end

    wire [31:0] store_lanes = store_data & {{8{store_mask[3]}}, {8{store_mask[2]}},
                                            {8{store_mask[1]}}, {8{store_mask[0]}}};

    // ------------------------------------------------------------------------
    // Register bus master
    // ------------------------------------------------------------------------

    localparam BUS_IDLE = 2'd0;
    localparam BUS_WAIT = 2'd1;
    localparam BUS_DONE = 2'd2;

    reg [1:0]  bus_state;
    reg        bus_orphan;

    assign m_stall = m_bus & (bus_state != BUS_DONE);

    // An access left open when the core is stopped is still completed on the
    // bus, and its answer is dropped.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_state  <= BUS_IDLE;
            bus_orphan <= 1'b0;
            bus_req    <= 1'b0;
            bus_we     <= 1'b0;
            bus_addr   <= 16'd0;
            bus_wdata  <= 32'd0;
        end else begin
            case (bus_state)
                BUS_IDLE: begin
                    if (run && m_bus) begin
                        bus_state <= BUS_WAIT;
                        bus_req   <= 1'b1;
                        bus_we    <= m_store;
                        bus_addr  <= m_result[17:2];
                        bus_wdata <= m_store ? store_lanes : 32'd0;
                    end
                end

                BUS_WAIT: begin
                    if (bus_ack) begin
                        bus_req    <= 1'b0;
                        bus_orphan <= 1'b0;
                        bus_state  <= (bus_orphan | ~run) ? BUS_IDLE : BUS_DONE;
                    end else if (!run) begin
                        bus_orphan <= 1'b1;
                    end
                end

                default: begin
                    bus_state <= BUS_IDLE;
                end
            endcase
        end
    end

    // The register block holds bus_rdata from the acknowledge until it ends
    // the next MCU access, so it is still the answer in BUS_DONE
    wire [31:0] bus_load_data;

    adm_mcu_load_align u_bus_align (
        .word   (bus_rdata),
        .offset (m_result[1:0]),
        .funct3 (m_funct3),
        .data   (bus_load_data)
    );

    // ------------------------------------------------------------------------
    // Data memory port
    // ------------------------------------------------------------------------

    // Loads read from execute with the adder output, so the data is in the
    // SRAM output flop during write-back. Stores write from memory.
    wire x_load_read = x_ok & is_load & ~m_dmem_store & ~host_dmem_urgent;

    assign host_dmem_grant = host_dmem_request & ~m_dmem_store &
                             (host_dmem_urgent | ~(x_ok & is_load));

    assign dmem_en    = m_dmem_store | host_dmem_grant | x_load_read;
    assign dmem_we    = m_dmem_store | (host_dmem_grant & host_dmem_we);
    assign dmem_mask  = m_dmem_store ? store_mask : 4'b1111;
    assign dmem_addr  = m_dmem_store ? m_result[9:2] :
                        (host_dmem_grant ? host_dmem_addr : alu_sum[9:2]);
    assign dmem_wdata = m_dmem_store ? store_data : host_dmem_wdata;

    // ------------------------------------------------------------------------
    // CSRs and traps
    // ------------------------------------------------------------------------

    wire [31:0] csr_read;
    wire [31:0] trap_vector;
    wire [31:0] return_pc;
    wire        m_complete = m_valid & ~m_stall & ~m_trap;

    adm_mcu_csr u_csr (
        .clk            (clk),
        .rst_n          (rst_n),
        .run            (run),
        .irq_ext        (irq_line),
        .access_en      (m_clean & m_csr),
        .access_addr    (m_csr_addr),
        .access_op      (m_funct3[1:0]),
        .access_write   (m_csr_write),
        .access_operand (m_operand),
        .read_data      (csr_read),
        .trap_take      (m_trap),
        .trap_interrupt (trap_interrupt),
        .trap_code      (trap_code),
        .trap_pc        (m_pc[31:2]),
        .trap_value     (trap_value),
        .mret           (m_mret_take),
        .retire         (m_complete),
        .trap_vector    (trap_vector),
        .return_pc      (return_pc),
        .irq_pending    (irq_pending)
    );

    assign redirect_m    = m_trap | m_mret_take;
    assign redirect_m_pc = m_trap ? trap_vector : return_pc;

    // ========================================================================
    // Write-back
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_rd_we <= 1'b0;
        end else if (!run) begin
            w_rd_we <= 1'b0;
        end else begin
            w_rd_we <= m_complete & m_rd_we;
        end
    end

    always @(posedge clk) begin
        w_rd        <= m_rd;
        w_load_dmem <= m_load & region_dmem;
        w_offset    <= m_result[1:0];
        w_funct3    <= m_funct3;
        if (m_csr) begin
            w_result <= csr_read;
        end else if (m_load) begin
            w_result <= bus_load_data;
        end else begin
            w_result <= m_result;
        end
    end

    wire [31:0] dmem_load_data;

    adm_mcu_load_align u_dmem_align (
        .word   (dmem_rdata),
        .offset (w_offset),
        .funct3 (w_funct3),
        .data   (dmem_load_data)
    );

    // Load data reaches execute only from here, one cycle after the load left
    // memory, and its select is shallower than the register read.
    assign w_data = w_load_dmem ? dmem_load_data : w_result;

endmodule
