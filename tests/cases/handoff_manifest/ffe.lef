MACRO ffe
END ffe
