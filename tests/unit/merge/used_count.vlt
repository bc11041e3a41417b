`verilator_config
// =============================================================================
// used_count.vlt : slot counts readable by the merge unit testbench
// =============================================================================
public_flat_rd -module "merge_unit" -var "used_count"
