s/\[get_ports {dac_valid dac_data\[\*\]}\]/[get_ports {dac_data[*]}]/
