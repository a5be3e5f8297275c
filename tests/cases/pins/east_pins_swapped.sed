# ring_in_data[4] and ring_in_data[6], both on M6, trade places
/^ *- ring_in_data\[4\] + NET /{
s/ring_in_data\[4\]/ring_in_data[6]/g
b
}
/^ *- ring_in_data\[6\] + NET /s/ring_in_data\[6\]/ring_in_data[4]/g
