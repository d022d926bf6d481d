#!/bin/bash
set -e -o pipefail
{
  echo 'include = "signoff/civet_drp.limits.toml"'
  echo
  echo '[power]'
  scripts/power_sources.py "$BAD_ODB" | grep -E '^(# |sources\.)'
} > "$BAD_CONFIG"
