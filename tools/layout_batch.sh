#!/bin/sh
# Layout tool in batch mode
exec laypnr -exit -no_init "$@"
