#!/bin/sh
# tools/simulate.sh FILE_LIST TOP LOG [INCLUDE_DIR ...] [+PLUSARG ...]
# Four-state simulation of one testbench. The exit status is the simulator's: 1 on $error, a failed
# assertion or a compile error.
file_list=$1
top=$2
log=$3
shift 3

includes=""
plusargs=""
for argument in "$@"; do
    case $argument in
        +*) plusargs="$plusargs $argument" ;;
        *) includes="$includes -I $argument" ;;
    esac
done

exec poppy sim -f "$file_list" $includes --top "$top" --seed 1 --threads 4 --build-threads 4 $plusargs > "$log" 2>&1
