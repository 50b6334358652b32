[files]
synth = "build/$work/results/asap7/vector_unit/base/1_2_yosys.v"
odb = "build/$work/results/asap7/vector_unit/stockspec/6_final.odb"
gds = "build/$work/results/asap7/vector_unit/stockspec/6_final.gds"
