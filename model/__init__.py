"""Reference model of the Cowrie-ACS core."""
