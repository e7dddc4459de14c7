set ::so::net "VSS"
set ::so::stem "VSS"
set ::so::volts "1.2"
