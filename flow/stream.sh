#!/bin/bash
set -eo pipefail
build_dir=$1
lefs=$2
cell_gds=$3

python3 $FLOW_HOME/util/generate_klayout_tech.py \
  --template $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt \
  --output $build_dir/klayout.lyt \
  --lef-files $lefs \
  --reference-dir $build_dir

GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rxd \
  -rd in_def=$build_dir/final.def \
  -rd in_files="$cell_gds" \
  -rd seal_file= \
  -rd out_file=$build_dir/final.partial.gds \
  -rd tech_file=$build_dir/klayout.lyt \
  -rd layer_map= \
  -r $FLOW_HOME/util/def2stream.py
mv $build_dir/final.partial.gds $build_dir/final.gds
