#!/usr/bin/env bash
# Stand-in for the flow's 'run' of eco/route.tcl in the fault test of
# eco/route.sh: the scenario in $SCENARIO gives, attempt by attempt, "ok",
# "fail", "nolog" or a pin name for a DRT-1231 stop. The last argument is
# RUN_LOG_NAME_STEM=5_eco_route_N.
stem=${!#}
stem=${stem#RUN_LOG_NAME_STEM=}
attempt=${stem##*_}
read -r -a plan <<< "$SCENARIO"
what=${plan[$((attempt - 1))]:-fail}
log=$LOGS/$stem.log
case $what in
  ok)    echo "[INFO DRT-0199]   Number of violations = 0." > "$log"; exit 0 ;;
  fail)  echo "[ERROR GRT-0001] stand-in failure" > "$log"; exit 2 ;;
  nolog) exit 2 ;;
  *)     echo "[ERROR DRT-1231] Pin $what does not have access point" > "$log"; exit 2 ;;
esac
