`verilator_config

// Keep one copy of the partition's code for its four instances
no_inline -module "mrr_resolver"
