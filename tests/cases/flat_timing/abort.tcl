# The session ends before its figures are written
exit 2
