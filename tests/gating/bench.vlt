`verilator_config

// The block stays a class of its own, so that none of its code lands in the
// testbench's class, which is built without optimization
no_inline -module "hollyford_bls"
