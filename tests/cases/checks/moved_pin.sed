# Moves m_axis_tvalid to y = 100 um on the east edge
/- m_axis_tvalid /,/;/ s/PLACED ( \([0-9]*\) [0-9]* )/PLACED ( \1 100000 )/
