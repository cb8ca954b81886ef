# scan chains of the released levels
# Chains 0 to 6 shift on vclk and chain 7 on hclk. The vclk chains stay
# within 10% of each other.
set chain_clocks {vclk vclk vclk vclk vclk vclk vclk hclk}
set chain_balance_pct 10
set chain_max_flops {}
set chain_spread_flops {}
