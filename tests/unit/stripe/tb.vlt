`verilator_config
public_flat_rd -module "stripe_labeler" -var "work_count"
