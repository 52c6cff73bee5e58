"""Reference model of the Mariner-RXFEC receive FEC decoder."""
