set ::so::net "VDD"
set ::so::stem "VDD"
set ::so::volts "1.2"
