proc region_rows {core_height row_height extension} {
    # Whole rows of the VDD_SW region, which adds the extension at each end and takes about REGION_SHARE
    # of the core height in all. The three lengths share one unit.
    expr {round(($::env(REGION_SHARE) * $core_height - 2 * $extension) / double($row_height))}
}
