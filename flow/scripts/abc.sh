#!/bin/bash
# ABC without output buffering, and with a time limit
# Yosys waits for ABC's end marker on a pipe, and a large netlist left the marker in ABC's buffer, so
# both processes waited on each other.
exec timeout 1200 stdbuf -o0 -e0 yosys-abc "$@"
