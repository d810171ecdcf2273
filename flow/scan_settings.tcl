# Scan settings

# Flops and their scan twins, which keep every pin and add SCD and SCE
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Chains 0 to 6 share the core clock, chain 7 takes the ring clock
set scan_chains {clk clk clk clk clk clk clk ring_clk}
