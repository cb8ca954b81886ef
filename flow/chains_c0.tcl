# scan chains of the revision C0
# Chains 0 to 5 shift on vclk and chains 6 and 7 on hclk. No chain holds
# more than 660 flops, and the chains of one clock differ by at most two.
set chain_clocks {vclk vclk vclk vclk vclk vclk hclk hclk}
set chain_balance_pct {}
set chain_max_flops 660
set chain_spread_flops 2
