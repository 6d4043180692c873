s/^set kit_clock_cells {/&sg13g2_dlygate4sd1_1 /
