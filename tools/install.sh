#!/usr/bin/env bash
# installs what the checks use and is not on the machine yet
set -eu

missing=()
for command in make verilator python3 openroad; do
  command -v "$command" >/dev/null || missing+=("$command")
done
for command in signoff gatesyn laypnr poppy eqcheck; do
  if ! command -v "$command" >/dev/null; then
    echo "install: $command is not on PATH; it is a required tool (see tools/README.rst)"
    exit 1
  fi
done

packages=()
for command in "${missing[@]}"; do
  case "$command" in
    make) packages+=(make) ;;
    verilator) packages+=(verilator) ;;
    python3) packages+=(python3) ;;
    openroad)
      echo "install: openroad is not on PATH"
      exit 1
      ;;
  esac
done

if [ "${#packages[@]}" -gt 0 ]; then
  apt-get update
  apt-get install -y "${packages[@]}"
fi

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "install: FLOW_HOME must point at the flow scripts with the asap7 platform"
  exit 1
fi
echo "install: all tools present"
