name,figure,value
load_store_unit-tool,cell_area_um2,2235.49
load_store_unit-tool,core_area_um2,3445.44
load_store_unit-tool,die_area_um2,3956.41
load_store_unit-tool,excepted_endpoints,1027
load_store_unit-tool,exceptions,14
load_store_unit-tool,hold_slack_ns,0.003022
load_store_unit-tool,max_delays_ns,2.24
load_store_unit-tool,period_ns,1.24
load_store_unit-tool,power_mw,4.54386
load_store_unit-tool,setup_slack_ns,0.01146
load_store_unit-tool,synth_cells,16725
load_store_unit-tool,timed_endpoints,10046
load_store_unit-tool,wire_length_um,64895
vector_unit-tool,cell_area_um2,9072.58
vector_unit-tool,core_area_um2,20826.8
vector_unit-tool,die_area_um2,22064.1
vector_unit-tool,excepted_endpoints,334
vector_unit-tool,exceptions,9
vector_unit-tool,hold_slack_ns,0.0019
vector_unit-tool,max_delays_ns,1
vector_unit-tool,period_ns,1.81
vector_unit-tool,power_mw,28.7317
vector_unit-tool,setup_slack_ns,0
vector_unit-tool,synth_cells,71471
vector_unit-tool,timed_endpoints,31220
vector_unit-tool,wire_length_um,348187
vector_unit_drop-tool,cell_area_um2,8982.3
vector_unit_drop-tool,core_area_um2,20826.8
vector_unit_drop-tool,die_area_um2,22064.1
vector_unit_drop-tool,excepted_endpoints,337
vector_unit_drop-tool,exceptions,9
vector_unit_drop-tool,hold_slack_ns,0.003664
vector_unit_drop-tool,max_delays_ns,1
vector_unit_drop-tool,period_ns,1.81
vector_unit_drop-tool,power_mw,28.6716
vector_unit_drop-tool,setup_slack_ns,0
vector_unit_drop-tool,synth_cells,70104
vector_unit_drop-tool,timed_endpoints,30476
vector_unit_drop-tool,wire_length_um,371564
