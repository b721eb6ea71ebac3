# the router's own option of repair_timing that changes the cells of failing paths alone, for the top's setup repair
# on global routes: its finish otherwise sizes all cells together, on paths that met too
set pnr_setup_repair_failing_only {-few_cells}
