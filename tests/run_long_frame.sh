#!/usr/bin/env bash
cd "$(dirname "$0")/.."
exec tb/run.sh long_frame
