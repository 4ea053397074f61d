# stands for a configuration with locked limits
