set ::so::net "VSS"
set ::so::stem "VSS"
