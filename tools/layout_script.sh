#!/bin/sh
# tools/layout_script.sh SCRIPT LOG
# Runs a Tcl script of OpenROAD commands in the layout tool, the only one that reads the flow's databases. The
# exit status is the tool's.
exec /usr/local/bin/laypnr -no_init -exit "$1" > "$2" 2>&1
