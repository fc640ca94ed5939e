#!/bin/bash
views=$1
check=$2
reference=$3
mkdir -p "$check/readback" "$check/timing"
status=0

# READ-BACK
for level in rxe_cluster rxe_top; do
  for mode in $VIEW_MODES; do
    for corner in $VIEW_CORNERS; do
      stem=${level}_${mode}_${corner}
      READBACK_LEVEL=$level READBACK_LEF=$views/$level/$level.lef READBACK_LIB=$views/$level/$stem.lib \
        READBACK_OUT=$check/readback/$stem.tsv $PNR scripts/views/readback.tcl > "$check/readback/$stem.log" 2>&1
    done
  done
  def_file=$CLUSTER_DEF
  if [ $level = rxe_top ]; then
    def_file=$TOP_DEF
  fi
  $PYTHON scripts/views/check_views.py readback --work "$check/readback" --views "$views/$level" --level $level \
    --netlist "$views/$level/$level.v" --def "$def_file" --modes $VIEW_MODES --corners $VIEW_CORNERS || status=1
done

$PYTHON scripts/views/pin_table.py --lef "$views/rxe_top/rxe_top.lef" "$views/rxe_cluster/rxe_cluster.lef" \
  --doc doc/integration.rst ${PIN_TABLE_CHECK:---check} || status=1

# TIMING WITH THE CLUSTER'S VIEWS
for mode in $VIEW_MODES; do
  for corner in $VIEW_CORNERS; do
    rm -f "$check/timing/views_${mode}_${corner}.tsv"
    FLOW_DIR=flow CHECK_METHOD=views CHECK_CORNER=$corner TOP_NETLIST=$views/rxe_top/rxe_top_physical.v \
      TOP_SPEF=$views/rxe_top/rxe_top_$corner.spef TOP_SDC=$views/rxe_top/rxe_top_$mode.sdc \
      CLUSTER_LIB=$views/rxe_cluster/rxe_cluster_${mode}_$corner.lib CHECK_OUT=$check/timing/views_${mode}_$corner.tsv \
      $PNR scripts/views/timing.tcl > "$check/timing/views_${mode}_$corner.log" 2>&1
  done
done
$PYTHON scripts/views/check_views.py timing --reference "$reference" --work "$check/timing" \
  --cluster-views "$views/rxe_cluster" --modes $VIEW_MODES --corners $VIEW_CORNERS \
  --optimism $VIEW_OPTIMISM --pessimism $VIEW_PESSIMISM --crossing $VIEW_CROSSINGS || status=1

if [ $status -ne 0 ]; then
  echo "views: $views refused"
else
  echo "views: $views passed"
fi
exit $status
