module mmu_inv_match (
  input  wire        inv_active,
  input  wire [1:0]  inv_kind,
  input  wire [7:0]  inv_vmid,
  input  wire [15:0] inv_asid,
  input  wire [35:0] inv_page,
  input  wire [1:0]  inv_size,
  input  wire [7:0]  vmid,
  input  wire [15:0] asid,
  input  wire [35:0] va,
  input  wire [27:0] ipa,
  input  wire        ipa_known,
  output wire        poison,
  output wire        cache_block
);

  wire by_va = (inv_kind == 2'd0);
  wire by_asid = (inv_kind == 2'd1);
  wire by_vmid = (inv_kind == 2'd2);
  wire by_ipa = (inv_kind == 2'd3);

  // size masks: 4 KB, 2 MB, 1 GB
  wire block_2m = (inv_size == 2'd1);
  wire block_1g = inv_size[1];

  wire vmid_equal = (vmid == inv_vmid);
  wire asid_equal = (asid == inv_asid);

  wire va_high_equal = (va[35:18] == inv_page[35:18]);
  wire va_middle_equal = (va[17:9] == inv_page[17:9]);
  wire va_low_equal = (va[8:0] == inv_page[8:0]);

  wire ipa_high_equal = (ipa[27:18] == inv_page[27:18]);
  wire ipa_middle_equal = (ipa[17:9] == inv_page[17:9]);
  wire ipa_low_equal = (ipa[8:0] == inv_page[8:0]);

  wire va_page_match = va_high_equal & (block_1g | va_middle_equal) & (block_1g | block_2m | va_low_equal);
  wire va_table_match = va_high_equal & (block_1g | va_middle_equal);
  wire ipa_page_match = ipa_high_equal & (block_1g | ipa_middle_equal) & (block_1g | block_2m | ipa_low_equal);

  wire context_match = by_vmid | (by_asid & asid_equal);

  assign poison = inv_active & vmid_equal & (context_match | (by_va & va_page_match) |
                                             (by_ipa & ipa_known & ipa_page_match));
  assign cache_block = inv_active & vmid_equal & (context_match | (by_va & va_table_match) | by_ipa);

endmodule
