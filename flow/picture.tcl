# Layout picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $results_dir/$stage.def

# Draw the die
save_image -resolution 2.0 $reports_dir/$stage.png
