# ==============================================================================
#  tools_present_empty_python.sh  Python with its standard library alone
# ==============================================================================
# expect: module matplotlib is missing

"$PYTHON_BASE" -m venv --without-pip python
CASE_PYTHON=$PWD/python/bin/python3
