#!/bin/bash
# Detailed routing in the router's distributed mode on one machine (see
# flow/detail_route.tcl): a worker and a balancer on free local ports, then
# the main session. Both helpers are stopped when the main session ends, and
# the stage fails if either dies before it.
# Usage: flow/detail_route.sh THREADS LOGDIR  (BUILD_DIR and the flow's
# environment set by the caller)
set -u
threads=$1
logs=$2
shared=$BUILD_DIR/6_route_shared
rm -rf "$shared"
mkdir -p "$shared" "$logs"

# two free TCP ports, chosen by the kernel
read -r wport bport < <(python3 -c '
import socket
s = [socket.socket() for _ in range(2)]
for x in s:
    x.bind(("127.0.0.1", 0))
print(*(x.getsockname()[1] for x in s))')

listening() {  # port number: true once a socket listens on it
  grep -qi ":$(printf %04X "$1") 00000000:0000 0A" /proc/net/tcp
}

pids=()
stop() { for p in "${pids[@]}"; do kill "$p" 2>/dev/null; done; }
trap stop EXIT
trap 'stop; exit 130' INT TERM

start() {  # role port log
  ROUTE_ROLE=$1 ROUTE_PORT=$2 ROUTE_WORKER_PORT=$wport THREADS=$threads \
    openroad -exit -no_init -threads "$threads" -log "$logs/6_route_$1.log" \
    flow/detail_route.tcl > "$logs/6_route_$1.out" 2>&1 &
  pids+=($!)
  for _ in $(seq 300); do
    listening "$2" && return 0
    kill -0 "${pids[-1]}" 2>/dev/null || { echo "detail_route: the $1 stopped before it listened"; tail -5 "$logs/6_route_$1.log"; return 1; }
    sleep 1
  done
  echo "detail_route: the $1 did not listen on port $2 within 300 s"
  return 1
}

start worker "$wport" || exit 1
start balancer "$bport" || exit 1
echo "detail_route: worker on port $wport, balancer on port $bport, $threads threads"

ROUTE_ROLE=main ROUTE_PORT=$bport ROUTE_SHARED=$shared THREADS=$threads \
  openroad -exit -no_init -threads "$threads" -log "$logs/6_route.log" \
  flow/detail_route.tcl > "$logs/6_route.out" 2>&1 &
main=$!
while kill -0 "$main" 2>/dev/null; do
  for p in "${pids[@]}"; do
    if ! kill -0 "$p" 2>/dev/null; then
      echo "detail_route: a helper process ($p) stopped during routing"
      kill "$main"; wait "$main"; exit 1
    fi
  done
  sleep 10
done
wait "$main"
status=$?
rm -rf "$shared"
exit $status
