set results $::env(RESULTS_DIR)
read_db $results/final.odb

file mkdir $results/handoff
write_abstract_lef $results/handoff/$::env(DESIGN_NAME).lef
