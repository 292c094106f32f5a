module scp_decode (
  input  logic [31:0] instr,
  input  logic [63:0] vec,

  output logic        illegal,
  output logic [4:0]  rs1,
  output logic [4:0]  rs2,
  output logic [4:0]  rd,
  output logic        reads_rs1,
  output logic        reads_rs2,
  output logic        writes_rd,
  output logic [31:0] imm,
  output logic [2:0]  funct3,

  output logic        is_lui,
  output logic        is_auipc,
  output logic        is_jal,
  output logic        is_jalr,
  output logic        is_branch,
  output logic        is_load,
  output logic        is_store,
  output logic        is_alu,
  output logic        alu_imm,
  output logic        alu_alt,
  output logic        is_mul,
  output logic        is_div,
  output logic        is_fence,
  output logic        is_fence_i,
  output logic        is_gen_write,
  output logic        is_gen_read,
  output logic        is_gen_next,
  output logic [2:0]  gen_generator,
  output logic [2:0]  gen_field,

  output logic [3:0]  select_a,
  output logic [3:0]  select_b,
  output logic        vec_nonzero
);

  logic [6:0] opcode;
  logic [6:0] funct7;
  logic       op_lui;
  logic       op_auipc;
  logic       op_jal;
  logic       op_jalr;
  logic       op_branch;
  logic       op_load;
  logic       op_store;
  logic       op_imm;
  logic       op_reg;
  logic       op_misc_mem;
  logic       op_custom0;
  logic       legal;
  logic       gen_address;
  logic       gen_loop;
  logic       gen_legal;
  logic       instr_rs1;
  logic       instr_rs2;
  logic       has_result;

  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];
  assign rs1 = instr[19:15];
  assign rs2 = instr[24:20];
  assign rd = instr[11:7];

  assign op_lui = (opcode == 7'b0110111);
  assign op_auipc = (opcode == 7'b0010111);
  assign op_jal = (opcode == 7'b1101111);
  assign op_jalr = (opcode == 7'b1100111);
  assign op_branch = (opcode == 7'b1100011);
  assign op_load = (opcode == 7'b0000011);
  assign op_store = (opcode == 7'b0100011);
  assign op_imm = (opcode == 7'b0010011);
  assign op_reg = (opcode == 7'b0110011);
  assign op_misc_mem = (opcode == 7'b0001111);
  assign op_custom0 = (opcode == 7'b0001011);

  // generator instructions
  assign gen_generator = instr[22:20];
  assign gen_address = (gen_generator[2] == 1'b0);
  assign gen_loop = (gen_generator[2:1] == 2'b10);
  // GEN.NEXT reads current (address generator) or index (loop generator)
  // whatever its field code, but an unused field code is still illegal.
  always_comb begin
    gen_field = instr[25:23];
    if (funct3 == 3'b010)
      gen_field = gen_address ? 3'd3 : 3'd0;
  end

  always_comb begin
    gen_legal = 1'b0;
    if (gen_address)
      gen_legal = (instr[25:23] <= 3'd4);
    else if (gen_loop)
      gen_legal = (instr[25:23] <= 3'd1);
  end

  assign is_gen_write = op_custom0 & (funct3 == 3'b000) & gen_legal;
  assign is_gen_next = op_custom0 & (funct3 == 3'b010) & gen_legal;
  assign is_gen_read = (op_custom0 & (funct3 == 3'b001) & gen_legal) | is_gen_next;

  // classes
  assign is_lui = op_lui;
  assign is_auipc = op_auipc;
  assign is_jal = op_jal;
  assign is_jalr = op_jalr & (funct3 == 3'b000);
  assign is_branch = op_branch & (funct3[2:1] != 2'b01);
  assign is_load = op_load & ((funct3 == 3'b000) | (funct3 == 3'b001) | (funct3 == 3'b010)
                              | (funct3 == 3'b100) | (funct3 == 3'b101));
  assign is_store = op_store & ((funct3 == 3'b000) | (funct3 == 3'b001) | (funct3 == 3'b010));
  assign is_fence = op_misc_mem & (funct3 == 3'b000);
  assign is_fence_i = op_misc_mem & (funct3 == 3'b001);
  assign is_mul = op_reg & (funct7 == 7'b0000001) & ~funct3[2];
  assign is_div = op_reg & (funct7 == 7'b0000001) & funct3[2];

  always_comb begin
    is_alu = 1'b0;
    if (op_imm) begin
      if (funct3 == 3'b001)
        is_alu = (funct7 == 7'b0000000);
      else if (funct3 == 3'b101)
        is_alu = (funct7 == 7'b0000000) | (funct7 == 7'b0100000);
      else
        is_alu = 1'b1;
    end else if (op_reg) begin
      if (funct7 == 7'b0000000)
        is_alu = 1'b1;
      else if (funct7 == 7'b0100000)
        is_alu = (funct3 == 3'b000) | (funct3 == 3'b101);
    end
  end

  assign alu_imm = op_imm;
  assign alu_alt = instr[30] & ((op_reg & (funct3 == 3'b000)) | (funct3 == 3'b101));

  assign legal = is_lui | is_auipc | is_jal | is_jalr | is_branch | is_load | is_store
               | is_alu | is_mul | is_div | is_fence | is_fence_i | is_gen_write | is_gen_read;
  assign illegal = ~legal;

  // register use
  assign instr_rs1 = is_jalr | is_branch | is_load | is_store | is_alu | is_mul | is_div | is_gen_write;
  assign instr_rs2 = is_branch | is_store | (is_alu & op_reg) | is_mul | is_div;
  assign has_result = is_lui | is_auipc | is_jal | is_jalr | is_load | is_alu | is_mul | is_div | is_gen_read;
  assign writes_rd = has_result & (rd != 5'd0);

  // immediates
  always_comb begin
    imm = {{20{instr[31]}}, instr[31:20]};
    if (op_store)
      imm = {{20{instr[31]}}, instr[31:25], instr[11:7]};
    else if (op_branch)
      imm = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
    else if (op_lui | op_auipc)
      imm = {instr[31:12], 12'd0};
    else if (op_jal)
      imm = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};
  end

  // vector word
  assign select_a = vec[59:56];
  assign select_b = vec[63:60];
  assign vec_nonzero = |vec;
  assign reads_rs1 = instr_rs1 | (select_a == 4'd1) | (select_b == 4'd1);
  assign reads_rs2 = instr_rs2 | (select_a == 4'd2) | (select_b == 4'd2);

endmodule
